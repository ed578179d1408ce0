// ============================================================================
// ted.sv
// Slicer and Mueller-Muller timing-error detector
// ============================================================================

module ted (
  input  logic       clk_smp,
  input  logic       rst_smp_n,
  input  logic [7:0] y,
  input  logic       y_valid,
  input  logic       active,
  output logic [9:0] err
);

  logic signed [7:0] slice_y;
  logic              slice_decision;
  logic              slice_valid;
  logic signed [7:0] last_y;
  logic              last_decision;
  logic signed [8:0] term_now;
  logic signed [8:0] term_last;
  logic              term_valid;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      slice_y <= '0;
      slice_decision <= 1'b0;
      slice_valid <= 1'b0;
      last_y <= '0;
      last_decision <= 1'b0;
      term_now <= '0;
      term_last <= '0;
      term_valid <= 1'b0;
      err <= '0;
    end else begin
      // Slicer
      slice_y <= y;
      slice_decision <= ~y[7];
      slice_valid <= y_valid;

      // Previous valid interpolant, so a pair spans a skip
      if (slice_valid) begin
        last_y <= slice_y;
        last_decision <= slice_decision;
      end

      // Products with the decisions
      term_now <= last_decision ? 9'(slice_y) : -9'(slice_y);
      term_last <= slice_decision ? 9'(last_y) : -9'(last_y);
      term_valid <= slice_valid;

      // Error register
      err <= (term_valid && active) ? 10'(term_now) - 10'(term_last) : 10'd0;
    end
  end

endmodule
