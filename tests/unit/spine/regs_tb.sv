// ============================================================================
// regs_tb.sv
// Unit check of the register port and register file
// ============================================================================

`timescale 1ns/1ps

module regs_tb;

  localparam real QTR_PERIOD = 22.2223;

  logic         clk_qtr = 1'b0;
  logic         rst_qtr_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = 8'h00;
  logic [15:0]  reg_wdata = 16'h0000;
  logic         reg_ack;
  logic [15:0]  reg_rdata;

  logic         cfg_loop_en;
  logic         cfg_solver_en;
  logic [15:0]  cfg_track_en;
  logic [7:0]   cfg_kp;
  logic [7:0]   cfg_ki;
  logic [7:0]   cfg_drop_thr;
  logic [2:0]   cfg_sync_tol;
  logic [15:0]  cfg_slope_thr;
  logic [11:0]  cfg_blk_len;
  logic [11:0]  cfg_off_clamp;
  logic [15:0]  cfg_lock_thr;

  logic [15:0]  sts_lock = 16'h0000;
  logic [15:0]  sts_drop = 16'h0000;
  logic [15:0]  sts_ovf = 16'h0000;
  logic [15:0]  sts_stuff_ovf = 16'h0000;
  logic [15:0]  sts_nomark = 16'h0000;
  logic         slope_held = 1'b0;
  logic         too_few = 1'b0;
  logic [7:0]   solve_count = 8'h00;
  logic [15:0]  freq = 16'h0000;
  logic [15:0]  fit_offset = 16'h0000;
  logic [15:0]  fit_slope = 16'h0000;
  logic [255:0] off_data = '0;
  logic         srv_update = 1'b0;

  int errors = 0;
  int accesses = 0;

  always #(QTR_PERIOD / 2.0) clk_qtr = ~clk_qtr;

  regs dut (.*);

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $realtime, message);
    errors++;
  endtask

  // ==========================================================================
  // Controller side of the handshake, at times unrelated to clk_qtr
  // ==========================================================================

  task automatic access(input logic write, input logic [7:0] addr, input logic [15:0] wdata, output logic [15:0] rdata);
    int waited;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    #($urandom_range(100, 3000) / 1000.0);
    reg_req = 1'b1;
    waited = 0;
    while (!reg_ack && waited < 200) begin
      #1.0;
      waited++;
    end
    if (!reg_ack) fail($sformatf("no acknowledge at address %02h", addr));
    #($urandom_range(100, 30000) / 1000.0);
    rdata = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack && waited < 200) begin
      #1.0;
      waited++;
    end
    if (reg_ack) fail($sformatf("acknowledge stuck at address %02h", addr));
    reg_write = $urandom_range(0, 1);
    reg_addr = $urandom_range(0, 255);
    reg_wdata = $urandom_range(0, 65535);
    accesses++;
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [15:0] wdata);
    logic [15:0] unused;
    access(1'b1, addr, wdata, unused);
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [15:0] expected);
    logic [15:0] value;
    access(1'b0, addr, 16'h0000, value);
    if (value !== expected) fail($sformatf("address %02h reads %04h, expected %04h", addr, value, expected));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [15:0] reset_value [0:255];
  logic [15:0] offsets [0:15];

  initial begin
    for (int addr = 0; addr < 256; addr++) reset_value[addr] = 16'h0000;
    reset_value[8'h00] = 16'h4D54;
    reset_value[8'h01] = 16'h0003;
    reset_value[8'h02] = 16'hFFFF;
    reset_value[8'h03] = 16'h0020;
    reset_value[8'h04] = 16'h0010;
    reset_value[8'h05] = 16'h0018;
    reset_value[8'h06] = 16'h0002;
    reset_value[8'h07] = 16'h00A0;
    reset_value[8'h08] = 16'h0400;
    reset_value[8'h09] = 16'h0800;
    reset_value[8'h0A] = 16'h0030;

    // Request during reset is not accepted, and is served once reset ends
    #7.3;
    reg_write = 1'b1;
    reg_addr = 8'h03;
    reg_wdata = 16'h0055;
    reg_req = 1'b1;
    #(5 * QTR_PERIOD);
    if (reg_ack) fail("acknowledge during reset");
    @(negedge clk_qtr);
    rst_qtr_n = 1'b1;
    repeat (3) @(posedge clk_qtr);
    #0.1;
    if (!reg_ack) fail("request held over reset not served in the third cycle");
    if (cfg_kp !== 8'h55) fail("write held over reset not done");
    reg_req = 1'b0;
    @(negedge reg_ack);

    // Reset values
    rst_qtr_n = 1'b0;
    #(2 * QTR_PERIOD);
    rst_qtr_n = 1'b1;
    for (int addr = 0; addr < 64; addr++) expect_reg(addr[7:0], reset_value[addr]);
    expect_reg(8'h80, 16'h0000);
    expect_reg(8'hFF, 16'h0000);
    if (!cfg_loop_en || !cfg_solver_en || cfg_track_en !== 16'hFFFF || cfg_kp !== 8'h20 || cfg_ki !== 8'h10 ||
        cfg_drop_thr !== 8'h18 || cfg_sync_tol !== 3'h2 || cfg_slope_thr !== 16'h00A0 || cfg_blk_len !== 12'h400 ||
        cfg_off_clamp !== 12'h800 || cfg_lock_thr !== 16'h0030) fail("configuration outputs differ from reset values");

    // Read-write fields
    write_reg(8'h01, 16'hFFFE);
    expect_reg(8'h01, 16'h0002);
    write_reg(8'h02, 16'h5AA5);
    expect_reg(8'h02, 16'h5AA5);
    write_reg(8'h03, 16'hFF81);
    expect_reg(8'h03, 16'h0081);
    write_reg(8'h04, 16'h1234);
    expect_reg(8'h04, 16'h0034);
    write_reg(8'h05, 16'hABCD);
    expect_reg(8'h05, 16'h00CD);
    write_reg(8'h06, 16'hFFFD);
    expect_reg(8'h06, 16'h0005);
    write_reg(8'h07, 16'hBEEF);
    expect_reg(8'h07, 16'hBEEF);
    write_reg(8'h0A, 16'hC0DE);
    expect_reg(8'h0A, 16'hC0DE);
    if (cfg_loop_en || !cfg_solver_en || cfg_track_en !== 16'h5AA5 || cfg_kp !== 8'h81 || cfg_ki !== 8'h34 ||
        cfg_drop_thr !== 8'hCD || cfg_sync_tol !== 3'h5 || cfg_slope_thr !== 16'hBEEF || cfg_lock_thr !== 16'hC0DE)
      fail("configuration outputs differ from written values");

    // BLK_LEN below 512 reads and acts as 512
    write_reg(8'h08, 16'h01FF);
    expect_reg(8'h08, 16'h0200);
    if (cfg_blk_len !== 12'h200) fail("BLK_LEN below 512 does not act as 512");
    write_reg(8'h08, 16'hF201);
    expect_reg(8'h08, 16'h0201);
    write_reg(8'h08, 16'h0000);
    expect_reg(8'h08, 16'h0200);

    // OFF_CLAMP above 0x0BFF reads as written and acts as 0x0BFF
    write_reg(8'h09, 16'h0C00);
    expect_reg(8'h09, 16'h0C00);
    if (cfg_off_clamp !== 12'hBFF) fail("OFF_CLAMP 0x0C00 does not act as 0x0BFF");
    write_reg(8'h09, 16'hFBFF);
    expect_reg(8'h09, 16'h0BFF);
    if (cfg_off_clamp !== 12'hBFF) fail("OFF_CLAMP 0x0BFF does not act as written");

    // Read-only registers ignore writes
    sts_lock = 16'h1357;
    sts_drop = 16'h2468;
    slope_held = 1'b1;
    too_few = 1'b1;
    solve_count = 8'hA5;
    freq = 16'hF00D;
    fit_offset = 16'h0123;
    fit_slope = 16'hFEDC;
    write_reg(8'h00, 16'h0000);
    write_reg(8'h10, 16'h0000);
    write_reg(8'h15, 16'h0000);
    expect_reg(8'h00, 16'h4D54);
    expect_reg(8'h10, 16'h1357);
    expect_reg(8'h11, 16'h2468);
    expect_reg(8'h15, 16'hA503);
    expect_reg(8'h16, 16'hF00D);
    expect_reg(8'h17, 16'h0123);
    expect_reg(8'h18, 16'hFEDC);

    // Sticky bits set by one-cycle events and cleared by writing one
    @(negedge clk_qtr);
    sts_ovf = 16'h8001;
    sts_stuff_ovf = 16'h0F00;
    sts_nomark = 16'h0030;
    @(negedge clk_qtr);
    sts_ovf = 16'h0000;
    sts_stuff_ovf = 16'h0000;
    sts_nomark = 16'h0000;
    expect_reg(8'h12, 16'h8001);
    expect_reg(8'h13, 16'h0F00);
    expect_reg(8'h14, 16'h0030);
    write_reg(8'h12, 16'h0001);
    expect_reg(8'h12, 16'h8000);
    write_reg(8'h13, 16'h0000);
    expect_reg(8'h13, 16'h0F00);
    write_reg(8'h13, 16'hFFFF);
    expect_reg(8'h13, 16'h0000);

    // An event in the cycle of a clearing write leaves its bit set
    fork
      write_reg(8'h14, 16'h0030);
      begin
        @(negedge clk_qtr iff dut.access);
        sts_nomark = 16'h0010;
        @(negedge clk_qtr);
        sts_nomark = 16'h0000;
      end
    join
    expect_reg(8'h14, 16'h0010);
    write_reg(8'h14, 16'h0010);
    expect_reg(8'h14, 16'h0000);

    // An event in the cycle of a read shows on the next read
    fork
      expect_reg(8'h12, 16'h8000);
      begin
        @(negedge clk_qtr iff dut.access);
        sts_ovf = 16'h0002;
        @(negedge clk_qtr);
        sts_ovf = 16'h0000;
      end
    join
    expect_reg(8'h12, 16'h8002);

    // Offsets in effect follow srv_update only
    for (int track = 0; track < 16; track++) begin
      offsets[track] = $urandom_range(0, 65535);
      off_data[16*track +: 16] = offsets[track];
    end
    for (int track = 0; track < 16; track++) expect_reg(8'h20 + track[7:0], 16'h0000);
    @(negedge clk_qtr);
    srv_update = 1'b1;
    @(negedge clk_qtr);
    srv_update = 1'b0;
    off_data = ~off_data;
    for (int track = 0; track < 16; track++) expect_reg(8'h20 + track[7:0], offsets[track]);
    expect_reg(8'h30, 16'h0000);

    // Reset in the middle of a handshake drops the acknowledge at once
    reg_write = 1'b0;
    reg_addr = 8'h00;
    reg_req = 1'b1;
    @(posedge reg_ack);
    #3.1;
    rst_qtr_n = 1'b0;
    #0.1;
    if (reg_ack) fail("acknowledge not cleared by reset");
    reg_req = 1'b0;
    #(2 * QTR_PERIOD);
    rst_qtr_n = 1'b1;
    expect_reg(8'h03, 16'h0020);

    $display("%0d accesses", accesses);
    if (errors == 0) begin
      $display("PASS regs_tb");
    end else begin
      $display("FAIL regs_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #500us;
    $display("FAIL regs_tb: watchdog");
    $finish;
  end

endmodule
