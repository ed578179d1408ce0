// ============================================================================
// scan_dut_quad.sv
// Partition netlist in shift mode for the scan flush
// ============================================================================

module scan_dut (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // In shift the top drives all three partition clocks from the matched
  // clk_smp branch and holds every domain reset high.
  mtr_quad u_quad (
    .clk_smp       (clk),
    .clk_half      (clk),
    .clk_qtr       (clk),
    .rst_smp_n     (1'b1),
    .rst_half_n    (1'b1),
    .rst_qtr_n     (1'b1),
    .smp_data      (32'd0),
    .det_data      (),
    .det_valid     (),
    .det_ready     (1'b1),
    .loop_err      (),
    .loop_act      (),
    .loop_phase    (16'd0),
    .blk_err       (),
    .blk_drop      (),
    .blk_done      (),
    .off_data      (64'd0),
    .off_apply     (1'b0),
    .dsk_mark      (),
    .dsk_have      (),
    .dsk_found     (),
    .dsk_aligned   (),
    .dsk_start     (1'b0),
    .dsk_pos       (10'd0),
    .dsk_cadence   (1'b0),
    .dsk_window    (1'b0),
    .cfg_track_en  (4'hF),
    .cfg_drop_thr  (8'd0),
    .cfg_sync_tol  (3'd0),
    .cfg_blk_len   (12'd0),
    .sts_lock      (),
    .sts_drop      (),
    .sts_ovf       (),
    .sts_stuff_ovf (),
    .sts_nomark    (),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  assign scan_out[19:4] = '0;

endmodule
