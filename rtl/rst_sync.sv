// ============================================================================
// rst_sync.sv
// Reset synchronizer, asynchronous assertion and synchronous release
// ============================================================================

module rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic clear_n;
  logic rst_sync_q1;
  logic rst_sync_q2;

  assign clear_n = rst_in_n | test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      rst_sync_q1 <= 1'b0;
      rst_sync_q2 <= 1'b0;
    end else begin
      rst_sync_q1 <= 1'b1;
      rst_sync_q2 <= rst_sync_q1;
    end
  end

  assign rst_out_n = rst_sync_q2 | test_mode;

endmodule
