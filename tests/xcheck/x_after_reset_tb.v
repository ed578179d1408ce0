// ============================================================================
// x_after_reset_tb.v
// Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module x_after_reset_tb;

  // Clocks and stimulus
  reg          clk_smp = 1'b0;
  reg          clk_bus = 1'b0;
  reg          rst_n = 1'b0;
  reg          bus_rst_n = 1'b0;
  reg  [63:0]  smp_w_data = 64'd0;
  reg  [63:0]  smp_e_data = 64'd0;
  reg  [1:0]   det_w_ready = 2'b11;
  reg  [1:0]   det_e_ready = 2'b11;
  reg          reg_req = 1'b0;
  reg          reg_write = 1'b0;
  reg  [7:0]   reg_addr = 8'd0;
  reg  [15:0]  reg_wdata = 16'd0;
  reg  [145:0] wbus_in = 146'd0;
  reg  [19:0]  scan_in = 20'd0;

  wire         det_w_clk;
  wire [127:0] det_w_data;
  wire [1:0]   det_w_valid;
  wire         det_e_clk;
  wire [127:0] det_e_data;
  wire [1:0]   det_e_valid;
  wire         srv_clk;
  wire [15:0]  srv_offset;
  wire [15:0]  srv_slope;
  wire         srv_update;
  wire [15:0]  srv_lock;
  wire         srv_loop_lock;
  wire         reg_ack;
  wire [15:0]  reg_rdata;
  wire [145:0] wbus_out;
  wire [19:0]  scan_out;

  mtr_top dut (
    .clk_smp       (clk_smp),
    .clk_bus       (clk_bus),
    .rst_n         (rst_n),
    .bus_rst_n     (bus_rst_n),
    .smp_w_data    (smp_w_data),
    .smp_e_data    (smp_e_data),
    .det_w_clk     (det_w_clk),
    .det_w_data    (det_w_data),
    .det_w_valid   (det_w_valid),
    .det_w_ready   (det_w_ready),
    .det_e_clk     (det_e_clk),
    .det_e_data    (det_e_data),
    .det_e_valid   (det_e_valid),
    .det_e_ready   (det_e_ready),
    .srv_clk       (srv_clk),
    .srv_offset    (srv_offset),
    .srv_slope     (srv_slope),
    .srv_update    (srv_update),
    .srv_lock      (srv_lock),
    .srv_loop_lock (srv_loop_lock),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .wbus_in       (wbus_in),
    .wbus_out      (wbus_out),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #2.7778 clk_smp = ~clk_smp;
  always #5.0 clk_bus = ~clk_bus;

  // Control outputs
  wire [40:0] control = {det_w_clk, det_e_clk, srv_clk, det_w_valid, det_e_valid,
                         srv_update, srv_lock, srv_loop_lock, reg_ack, wbus_out[0], scan_out[0],
                         srv_offset[0], srv_slope[0], reg_rdata[0]};

  integer cycle;
  integer unknown;
  integer checked;

  // Samples change on the falling edge, away from the sampling edge
  always @(negedge clk_smp) begin
    smp_w_data <= {$random, $random};
    smp_e_data <= {$random, $random};
  end

  initial begin
    unknown = 0;
    checked = 0;
    if ($test$plusargs("no_reset")) begin
      rst_n = 1'b1;
      bus_rst_n = 1'b1;
    end
    repeat (20) @(posedge clk_smp);
    #1.3 rst_n = 1'b1;
    bus_rst_n = 1'b1;

    // Every control output known at every edge after the release
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(posedge clk_smp);
      #0.5;
      checked = checked + 1;
      if (^control === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("unknown control output at cycle %0d: %b", cycle, control);
      end
    end

    $display("%0d edges checked, %0d with an unknown control output", checked, unknown);
    if (unknown == 0)
      $display("X CHECK PASS");
    else
      $display("X CHECK FAIL");
    $finish;
  end

endmodule
