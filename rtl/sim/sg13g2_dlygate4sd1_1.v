// ============================================================================
// sg13g2_dlygate4sd1_1.v
// Simulation model of the matched clock delay cell
// ============================================================================

// The output follows the input through a nonblocking assignment, as a
// flip-flop's output does. The clk_smp root then changes in the same
// scheduling step as the divided clocks, so registers on every root sample
// the values from before a common edge, as they do in silicon. The kit's
// own model is a plain buffer, with which every clk_half and clk_qtr
// register would take the value that a clk_smp register loads on that edge.
module sg13g2_dlygate4sd1_1 (
  output reg X,
  input      A
);

  always @(posedge A or negedge A)
    X <= A;

endmodule
