// ============================================================================
// clk_dly.sv
// Clock delay matched to a flip-flop's clock-to-output
// ============================================================================

module clk_dly (
  input  logic clk_in,
  output logic clk_out
);

  // The delay cell tracks the scan flip-flop's clock-to-output at both
  // corners (about 0.3 ns slow, 0.13 ns fast), so it must not be resized.
  sg13g2_dlygate4sd1_1 u_cell (
    .A (clk_in),
    .X (clk_out)
  );

endmodule
