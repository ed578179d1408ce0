// ============================================================================
// wbus_pipe.sv
// Two pipeline stages of the buffer manager's write bus
// ============================================================================

module wbus_pipe (
  input  logic         clk_bus,
  input  logic         rst_bus_n,
  input  logic [145:0] wbus_in,
  output logic [145:0] wbus_out
);

  // two stages
  logic [145:0] stage1_q;
  logic [145:0] stage2_q;

  always_ff @(posedge clk_bus or negedge rst_bus_n) begin
    if (!rst_bus_n) begin
      stage1_q <= '0;
      stage2_q <= '0;
    end else begin
      stage1_q <= wbus_in;
      stage2_q <= stage1_q;
    end
  end

  assign wbus_out = stage2_q;

endmodule
