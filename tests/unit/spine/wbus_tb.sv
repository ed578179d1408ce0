// ============================================================================
// wbus_tb.sv
// Unit check of the write-bus stages and their reset
// ============================================================================

`timescale 1ns/1ps

module wbus_tb;

  localparam real BUS_PERIOD = 10.0;

  logic         clk_bus = 1'b0;
  logic         bus_rst_n = 1'b0;
  logic         rst_bus_n;
  logic [145:0] wbus_in = '0;
  logic [145:0] wbus_out;
  logic [145:0] expected_1 = '0;
  logic [145:0] expected_2 = '0;

  int errors = 0;
  int compared = 0;

  always #(BUS_PERIOD / 2.0) clk_bus = ~clk_bus;

  rst_sync u_sync_bus (
    .clk       (clk_bus),
    .rst_in_n  (bus_rst_n),
    .test_mode (1'b0),
    .rst_out_n (rst_bus_n)
  );

  wbus_pipe dut (
    .clk_bus   (clk_bus),
    .rst_bus_n (rst_bus_n),
    .wbus_in   (wbus_in),
    .wbus_out  (wbus_out)
  );

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $realtime, message);
    errors++;
  endtask

  // Reference pipeline, cleared while the synchronized reset is low
  always @(posedge clk_bus or negedge rst_bus_n) begin
    if (!rst_bus_n) begin
      expected_1 <= '0;
      expected_2 <= '0;
    end else begin
      expected_1 <= wbus_in;
      expected_2 <= expected_1;
    end
  end

  // New data away from the edge, then compare
  always @(negedge clk_bus) begin
    if (wbus_out !== expected_2) fail("wbus_out differs from wbus_in two cycles earlier");
    compared++;
    for (int word = 0; word < 146; word += 32) wbus_in[word +: 32] = $urandom;
  end

  task automatic bus_reset(input real low_ns);
    #($urandom_range(0, 9999) / 1000.0);
    bus_rst_n = 1'b0;
    #0.01;
    if (wbus_out !== '0) fail("stages not cleared at once");
    #(low_ns - 0.01);
    bus_rst_n = 1'b1;
    @(posedge clk_bus);
    #0.01;
    if (rst_bus_n) fail("stages released after one edge");
    @(posedge clk_bus);
    #0.01;
    if (!rst_bus_n) fail("stages not released after two edges");
  endtask

  initial begin
    #23.0;
    bus_rst_n = 1'b1;
    repeat (50) @(posedge clk_bus);
    for (int trial = 0; trial < 20; trial++) begin
      bus_reset(30.0);
      repeat ($urandom_range(3, 20)) @(posedge clk_bus);
    end
    for (int trial = 0; trial < 5; trial++) begin
      bus_reset(2.0);
      repeat (5) @(posedge clk_bus);
    end
    repeat (20) @(posedge clk_bus);
    $display("%0d cycles compared", compared);
    if (errors == 0) begin
      $display("PASS wbus_tb");
    end else begin
      $display("FAIL wbus_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
