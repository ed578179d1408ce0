// ============================================================================
// clk_buf.sv
// Forwarded-clock driver on a kit buffer cell
// ============================================================================

module clk_buf (
  input  logic clk_in,
  output logic clk_out
);

  sg13g2_buf_4 u_cell (
    .A (clk_in),
    .X (clk_out)
  );

endmodule
