// ============================================================================
// srv_out.sv
// Servo port registers on the quarter-rate clock
// ============================================================================

module srv_out (
  input  logic        clk_qtr,
  input  logic        rst_qtr_n,
  input  logic        fit_update,
  input  logic [15:0] fit_offset,
  input  logic [15:0] fit_slope,
  input  logic [15:0] trk_lock,
  input  logic        loop_lock,
  output logic [15:0] srv_offset,
  output logic [15:0] srv_slope,
  output logic        srv_update,
  output logic [15:0] srv_lock,
  output logic        srv_loop_lock
);

  // loop_lock comes from a clk_half register. The crossing is synchronous.
  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      srv_update    <= 1'b0;
      srv_lock      <= 16'h0000;
      srv_loop_lock <= 1'b0;
    end else begin
      srv_update    <= fit_update;
      srv_lock      <= trk_lock;
      srv_loop_lock <= loop_lock;
    end
  end

  // Estimates change on the edge that raises srv_update
  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      srv_offset <= 16'h0000;
      srv_slope  <= 16'h0000;
    end else if (fit_update) begin
      srv_offset <= fit_offset;
      srv_slope  <= fit_slope;
    end
  end

endmodule
