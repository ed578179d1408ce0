// ============================================================================
// sync_2ff.sv
// Two-stage synchronizer for a single-bit level
// ============================================================================

module sync_2ff (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic data_sync_q1;
  logic data_sync_q2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_sync_q1 <= 1'b0;
      data_sync_q2 <= 1'b0;
    end else begin
      data_sync_q1 <= data_in;
      data_sync_q2 <= data_sync_q1;
    end
  end

  assign data_out = data_sync_q2;

endmodule
