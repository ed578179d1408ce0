// ============================================================================
// dropout.sv
// Envelope tracker and dropout flag
// ============================================================================

module dropout (
  input  logic       clk_smp,
  input  logic       rst_smp_n,
  input  logic [7:0] y,
  input  logic       y_valid,
  input  logic       cfg_enable,
  input  logic [7:0] cfg_drop_thr,
  output logic       drop
);

  // Envelope, 8 integer and 4 fraction bits
  logic [11:0]        envelope;
  logic [7:0]         magnitude;
  logic signed [12:0] difference;

  assign magnitude = y[7] ? 8'(-y) : y;
  assign difference = $signed({1'b0, magnitude, 4'b0000}) - $signed({1'b0, envelope});

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      envelope <= '0;
      drop <= 1'b1;
    end else begin
      if (y_valid) begin
        envelope <= envelope + 12'(difference >>> 4);
      end
      drop <= (envelope[11:4] < cfg_drop_thr) | ~cfg_enable;
    end
  end

endmodule
