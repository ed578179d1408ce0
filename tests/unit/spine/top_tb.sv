// ============================================================================
// top_tb.sv
// Smoke check of mtr_top clocks, resets, register port and write bus
// ============================================================================

`timescale 1ns/1ps

module top_tb;

  localparam real SMP_PERIOD = 5.5556;
  localparam real BUS_PERIOD = 10.0;

  logic         clk_smp = 1'b0;
  logic         clk_bus = 1'b0;
  logic         rst_n = 1'b0;
  logic         bus_rst_n = 1'b0;
  logic [63:0]  smp_w_data = '0;
  logic [63:0]  smp_e_data = '0;
  logic         det_w_clk;
  logic [127:0] det_w_data;
  logic [1:0]   det_w_valid;
  logic [1:0]   det_w_ready = 2'b11;
  logic         det_e_clk;
  logic [127:0] det_e_data;
  logic [1:0]   det_e_valid;
  logic [1:0]   det_e_ready = 2'b11;
  logic         srv_clk;
  logic [15:0]  srv_offset;
  logic [15:0]  srv_slope;
  logic         srv_update;
  logic [15:0]  srv_lock;
  logic         srv_loop_lock;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = 8'h00;
  logic [15:0]  reg_wdata = 16'h0000;
  logic         reg_ack;
  logic [15:0]  reg_rdata;
  logic [145:0] wbus_in = '0;
  logic [145:0] wbus_out;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  int errors = 0;

  always #(SMP_PERIOD / 2.0) clk_smp = ~clk_smp;
  always #(BUS_PERIOD / 2.0) clk_bus = ~clk_bus;

  mtr_top dut (.*);

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $realtime, message);
    errors++;
  endtask

  // Samples change on the falling edge, as at the pins
  always @(negedge clk_smp) begin
    smp_w_data <= {$urandom, $urandom};
    smp_e_data <= {$urandom, $urandom};
  end

  // ==========================================================================
  // Divider phase seen by the apply unit
  // ==========================================================================

  int phase_checks = 0;

  always @(posedge dut.clk_qtr_root) begin
    #0.01;
    if (dut.rst_smp_n && dut.u_apply.divider !== 2'd0) fail("apply phase counter is not 0 at a clk_qtr edge");
    phase_checks++;
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic access(input logic write, input logic [7:0] addr, input logic [15:0] wdata, output logic [15:0] rdata);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    #1.7;
    reg_req = 1'b1;
    wait (reg_ack);
    #2.3;
    rdata = reg_rdata;
    reg_req = 1'b0;
    wait (!reg_ack);
  endtask

  // ==========================================================================
  // Write bus
  // ==========================================================================

  logic [145:0] expected_1 = '0;
  logic [145:0] expected_2 = '0;
  int bus_checks = 0;

  always @(posedge clk_bus or negedge dut.rst_bus_n) begin
    if (!dut.rst_bus_n) begin
      expected_1 <= '0;
      expected_2 <= '0;
    end else begin
      expected_1 <= wbus_in;
      expected_2 <= expected_1;
    end
  end

  always @(negedge clk_bus) begin
    if (wbus_out !== expected_2) fail("wbus_out is not wbus_in two cycles later");
    bus_checks++;
    for (int word = 0; word < 146; word += 32) wbus_in[word +: 32] = $urandom;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [15:0] value;
    #(16 * SMP_PERIOD + 1.3);
    rst_n = 1'b1;
    bus_rst_n = 1'b1;
    @(posedge dut.rst_smp_n);
    #0.01;
    if (!dut.rst_half_n || !dut.rst_qtr_n) fail("domain resets released apart");
    if (!dut.clk_half_root || !dut.clk_qtr_root) fail("release not at divider phase 0");

    // An access in the first cycles after reset
    access(1'b0, 8'h00, 16'h0000, value);
    if (value !== 16'h4D54) fail($sformatf("ID reads %04h", value));
    access(1'b1, 8'h03, 16'h0021, value);
    access(1'b0, 8'h03, 16'h0000, value);
    if (value !== 16'h0021) fail($sformatf("KP reads %04h", value));
    access(1'b0, 8'h09, 16'h0000, value);
    if (value !== 16'h0800) fail($sformatf("OFF_CLAMP reads %04h", value));

    // Reset in mid-traffic, then the register file is back at its reset value
    repeat (37) @(posedge clk_smp);
    #0.9;
    rst_n = 1'b0;
    #0.01;
    if (reg_ack || srv_update || det_w_valid !== 2'b00 || det_e_valid !== 2'b00) fail("outputs not cleared at once");
    #(16 * SMP_PERIOD);
    rst_n = 1'b1;
    @(posedge dut.rst_smp_n);
    access(1'b0, 8'h03, 16'h0000, value);
    if (value !== 16'h0020) fail($sformatf("KP reads %04h after reset", value));

    repeat (2000) @(posedge clk_smp);
    if (scan_out[19:16] !== 4'b0000) fail("top scan outputs not tied low");
    $display("%0d phase checks, %0d bus cycles", phase_checks, bus_checks);
    if (errors == 0) begin
      $display("PASS top_tb");
    end else begin
      $display("FAIL top_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("FAIL top_tb: watchdog");
    $finish;
  end

endmodule
