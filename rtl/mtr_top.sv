// ============================================================================
// mtr_top.sv
// Samburu-MTR top level: four partitions around the spine
// ============================================================================

module mtr_top (
  input  logic         clk_smp,
  input  logic         clk_bus,
  input  logic         rst_n,
  input  logic         bus_rst_n,

  input  logic [63:0]  smp_w_data,
  input  logic [63:0]  smp_e_data,

  output logic         det_w_clk,
  output logic [127:0] det_w_data,
  output logic [1:0]   det_w_valid,
  input  logic [1:0]   det_w_ready,
  output logic         det_e_clk,
  output logic [127:0] det_e_data,
  output logic [1:0]   det_e_valid,
  input  logic [1:0]   det_e_ready,

  output logic         srv_clk,
  output logic [15:0]  srv_offset,
  output logic [15:0]  srv_slope,
  output logic         srv_update,
  output logic [15:0]  srv_lock,
  output logic         srv_loop_lock,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic         reg_ack,
  output logic [15:0]  reg_rdata,

  input  logic [145:0] wbus_in,
  output logic [145:0] wbus_out,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_smp_root;
  logic clk_half_root;
  logic clk_qtr_root;
  logic rst_chain_n;
  logic rst_smp_n;
  logic rst_half_n;
  logic rst_qtr_n;
  logic rst_bus_n;

  clk_ctrl u_clk_ctrl (
    .clk_smp       (clk_smp),
    .rst_chain_n   (rst_chain_n),
    .test_mode     (test_mode),
    .clk_smp_root  (clk_smp_root),
    .clk_half_root (clk_half_root),
    .clk_qtr_root  (clk_qtr_root),
    .det_w_clk     (det_w_clk),
    .det_e_clk     (det_e_clk),
    .srv_clk       (srv_clk)
  );

  rst_ctrl u_rst_ctrl (
    .clk_smp     (clk_smp_root),
    .clk_half    (clk_half_root),
    .clk_qtr     (clk_qtr_root),
    .clk_bus     (clk_bus),
    .rst_n       (rst_n),
    .bus_rst_n   (bus_rst_n),
    .test_mode   (test_mode),
    .rst_chain_n (rst_chain_n),
    .rst_smp_n   (rst_smp_n),
    .rst_half_n  (rst_half_n),
    .rst_qtr_n   (rst_qtr_n),
    .rst_bus_n   (rst_bus_n)
  );

  // ==========================================================================
  // Partition buses, partition p at its own slice
  // ==========================================================================

  logic [47:0]  loop_err;
  logic [15:0]  loop_act;
  logic [63:0]  loop_phase;
  logic [255:0] blk_err;
  logic [15:0]  blk_drop;
  logic [15:0]  blk_done;
  logic [255:0] off_data;
  logic [3:0]   off_apply;
  logic [159:0] dsk_mark;
  logic [43:0]  dsk_have;
  logic [15:0]  dsk_found;
  logic [15:0]  dsk_aligned;
  logic [3:0]   dsk_start;
  logic [39:0]  dsk_pos;
  logic [3:0]   dsk_cadence;
  logic [3:0]   dsk_window;
  logic [15:0]  sts_lock;
  logic [15:0]  sts_drop;
  logic [15:0]  sts_ovf;
  logic [15:0]  sts_stuff_ovf;
  logic [15:0]  sts_nomark;

  // ==========================================================================
  // Configuration
  // ==========================================================================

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

  // ==========================================================================
  // Partitions
  // ==========================================================================

  // North-west, tracks 0 to 3
  mtr_quad u_quad0 (
    .clk_smp       (clk_smp_root),
    .clk_half      (clk_half_root),
    .clk_qtr       (clk_qtr_root),
    .rst_smp_n     (rst_smp_n),
    .rst_half_n    (rst_half_n),
    .rst_qtr_n     (rst_qtr_n),
    .smp_data      (smp_w_data[31:0]),
    .det_data      (det_w_data[63:0]),
    .det_valid     (det_w_valid[0]),
    .det_ready     (det_w_ready[0]),
    .loop_err      (loop_err[11:0]),
    .loop_act      (loop_act[3:0]),
    .loop_phase    (loop_phase[15:0]),
    .blk_err       (blk_err[63:0]),
    .blk_drop      (blk_drop[3:0]),
    .blk_done      (blk_done[3:0]),
    .off_data      (off_data[63:0]),
    .off_apply     (off_apply[0]),
    .dsk_mark      (dsk_mark[39:0]),
    .dsk_have      (dsk_have[10:0]),
    .dsk_found     (dsk_found[3:0]),
    .dsk_aligned   (dsk_aligned[3:0]),
    .dsk_start     (dsk_start[0]),
    .dsk_pos       (dsk_pos[9:0]),
    .dsk_cadence   (dsk_cadence[0]),
    .dsk_window    (dsk_window[0]),
    .cfg_track_en  (cfg_track_en[3:0]),
    .cfg_drop_thr  (cfg_drop_thr),
    .cfg_sync_tol  (cfg_sync_tol),
    .cfg_blk_len   (cfg_blk_len),
    .sts_lock      (sts_lock[3:0]),
    .sts_drop      (sts_drop[3:0]),
    .sts_ovf       (sts_ovf[3:0]),
    .sts_stuff_ovf (sts_stuff_ovf[3:0]),
    .sts_nomark    (sts_nomark[3:0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  // South-west, tracks 4 to 7
  mtr_quad u_quad1 (
    .clk_smp       (clk_smp_root),
    .clk_half      (clk_half_root),
    .clk_qtr       (clk_qtr_root),
    .rst_smp_n     (rst_smp_n),
    .rst_half_n    (rst_half_n),
    .rst_qtr_n     (rst_qtr_n),
    .smp_data      (smp_w_data[63:32]),
    .det_data      (det_w_data[127:64]),
    .det_valid     (det_w_valid[1]),
    .det_ready     (det_w_ready[1]),
    .loop_err      (loop_err[23:12]),
    .loop_act      (loop_act[7:4]),
    .loop_phase    (loop_phase[31:16]),
    .blk_err       (blk_err[127:64]),
    .blk_drop      (blk_drop[7:4]),
    .blk_done      (blk_done[7:4]),
    .off_data      (off_data[127:64]),
    .off_apply     (off_apply[1]),
    .dsk_mark      (dsk_mark[79:40]),
    .dsk_have      (dsk_have[21:11]),
    .dsk_found     (dsk_found[7:4]),
    .dsk_aligned   (dsk_aligned[7:4]),
    .dsk_start     (dsk_start[1]),
    .dsk_pos       (dsk_pos[19:10]),
    .dsk_cadence   (dsk_cadence[1]),
    .dsk_window    (dsk_window[1]),
    .cfg_track_en  (cfg_track_en[7:4]),
    .cfg_drop_thr  (cfg_drop_thr),
    .cfg_sync_tol  (cfg_sync_tol),
    .cfg_blk_len   (cfg_blk_len),
    .sts_lock      (sts_lock[7:4]),
    .sts_drop      (sts_drop[7:4]),
    .sts_ovf       (sts_ovf[7:4]),
    .sts_stuff_ovf (sts_stuff_ovf[7:4]),
    .sts_nomark    (sts_nomark[7:4]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  // North-east, tracks 8 to 11
  mtr_quad u_quad2 (
    .clk_smp       (clk_smp_root),
    .clk_half      (clk_half_root),
    .clk_qtr       (clk_qtr_root),
    .rst_smp_n     (rst_smp_n),
    .rst_half_n    (rst_half_n),
    .rst_qtr_n     (rst_qtr_n),
    .smp_data      (smp_e_data[31:0]),
    .det_data      (det_e_data[63:0]),
    .det_valid     (det_e_valid[0]),
    .det_ready     (det_e_ready[0]),
    .loop_err      (loop_err[35:24]),
    .loop_act      (loop_act[11:8]),
    .loop_phase    (loop_phase[47:32]),
    .blk_err       (blk_err[191:128]),
    .blk_drop      (blk_drop[11:8]),
    .blk_done      (blk_done[11:8]),
    .off_data      (off_data[191:128]),
    .off_apply     (off_apply[2]),
    .dsk_mark      (dsk_mark[119:80]),
    .dsk_have      (dsk_have[32:22]),
    .dsk_found     (dsk_found[11:8]),
    .dsk_aligned   (dsk_aligned[11:8]),
    .dsk_start     (dsk_start[2]),
    .dsk_pos       (dsk_pos[29:20]),
    .dsk_cadence   (dsk_cadence[2]),
    .dsk_window    (dsk_window[2]),
    .cfg_track_en  (cfg_track_en[11:8]),
    .cfg_drop_thr  (cfg_drop_thr),
    .cfg_sync_tol  (cfg_sync_tol),
    .cfg_blk_len   (cfg_blk_len),
    .sts_lock      (sts_lock[11:8]),
    .sts_drop      (sts_drop[11:8]),
    .sts_ovf       (sts_ovf[11:8]),
    .sts_stuff_ovf (sts_stuff_ovf[11:8]),
    .sts_nomark    (sts_nomark[11:8]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  // South-east, tracks 12 to 15
  mtr_quad u_quad3 (
    .clk_smp       (clk_smp_root),
    .clk_half      (clk_half_root),
    .clk_qtr       (clk_qtr_root),
    .rst_smp_n     (rst_smp_n),
    .rst_half_n    (rst_half_n),
    .rst_qtr_n     (rst_qtr_n),
    .smp_data      (smp_e_data[63:32]),
    .det_data      (det_e_data[127:64]),
    .det_valid     (det_e_valid[1]),
    .det_ready     (det_e_ready[1]),
    .loop_err      (loop_err[47:36]),
    .loop_act      (loop_act[15:12]),
    .loop_phase    (loop_phase[63:48]),
    .blk_err       (blk_err[255:192]),
    .blk_drop      (blk_drop[15:12]),
    .blk_done      (blk_done[15:12]),
    .off_data      (off_data[255:192]),
    .off_apply     (off_apply[3]),
    .dsk_mark      (dsk_mark[159:120]),
    .dsk_have      (dsk_have[43:33]),
    .dsk_found     (dsk_found[15:12]),
    .dsk_aligned   (dsk_aligned[15:12]),
    .dsk_start     (dsk_start[3]),
    .dsk_pos       (dsk_pos[39:30]),
    .dsk_cadence   (dsk_cadence[3]),
    .dsk_window    (dsk_window[3]),
    .cfg_track_en  (cfg_track_en[15:12]),
    .cfg_drop_thr  (cfg_drop_thr),
    .cfg_sync_tol  (cfg_sync_tol),
    .cfg_blk_len   (cfg_blk_len),
    .sts_lock      (sts_lock[15:12]),
    .sts_drop      (sts_drop[15:12]),
    .sts_ovf       (sts_ovf[15:12]),
    .sts_stuff_ovf (sts_stuff_ovf[15:12]),
    .sts_nomark    (sts_nomark[15:12]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // ==========================================================================
  // Velocity loop
  // ==========================================================================

  logic [15:0] freq;
  logic        loop_lock;

  vloop u_vloop (
    .clk_smp      (clk_smp_root),
    .clk_half     (clk_half_root),
    .rst_smp_n    (rst_smp_n),
    .rst_half_n   (rst_half_n),
    .loop_err     (loop_err),
    .loop_act     (loop_act),
    .cfg_loop_en  (cfg_loop_en),
    .cfg_kp       (cfg_kp),
    .cfg_ki       (cfg_ki),
    .cfg_lock_thr (cfg_lock_thr),
    .loop_phase   (loop_phase),
    .freq         (freq),
    .loop_lock    (loop_lock)
  );

  // ==========================================================================
  // Solver and apply strobe
  // ==========================================================================

  logic        apply_req;
  logic        apply_ack;
  logic        fit_update;
  logic [15:0] fit_offset;
  logic [15:0] fit_slope;
  logic [7:0]  solve_count;
  logic        slope_held;
  logic        too_few;

  solver u_solver (
    .clk_qtr       (clk_qtr_root),
    .rst_qtr_n     (rst_qtr_n),
    .scan_en       (scan_en),
    .blk_err       (blk_err),
    .blk_drop      (blk_drop),
    .blk_done      (blk_done),
    .trk_lock      (sts_lock),
    .cfg_track_en  (cfg_track_en),
    .cfg_solver_en (cfg_solver_en),
    .cfg_slope_thr (cfg_slope_thr),
    .cfg_blk_len   (cfg_blk_len),
    .cfg_off_clamp (cfg_off_clamp),
    .off_data      (off_data),
    .apply_req     (apply_req),
    .apply_ack     (apply_ack),
    .srv_update    (fit_update),
    .fit_offset    (fit_offset),
    .fit_slope     (fit_slope),
    .solve_count   (solve_count),
    .slope_held    (slope_held),
    .too_few       (too_few)
  );

  apply u_apply (
    .clk_smp   (clk_smp_root),
    .rst_smp_n (rst_smp_n),
    .apply_req (apply_req),
    .off_apply (off_apply),
    .apply_ack (apply_ack)
  );

  // ==========================================================================
  // Deskew control
  // ==========================================================================

  dsk_ctrl u_dsk_ctrl (
    .clk_half    (clk_half_root),
    .rst_half_n  (rst_half_n),
    .dsk_mark    (dsk_mark),
    .dsk_found   (dsk_found),
    .dsk_aligned (dsk_aligned),
    .dsk_have    (dsk_have),
    .trk_en      (cfg_track_en),
    .trk_drop    (sts_drop),
    .trk_lock    (sts_lock),
    .cfg_blk_len (cfg_blk_len),
    .dsk_start   (dsk_start),
    .dsk_pos     (dsk_pos),
    .dsk_cadence (dsk_cadence),
    .dsk_window  (dsk_window)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  regs u_regs (
    .clk_qtr       (clk_qtr_root),
    .rst_qtr_n     (rst_qtr_n),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .cfg_loop_en   (cfg_loop_en),
    .cfg_solver_en (cfg_solver_en),
    .cfg_track_en  (cfg_track_en),
    .cfg_kp        (cfg_kp),
    .cfg_ki        (cfg_ki),
    .cfg_drop_thr  (cfg_drop_thr),
    .cfg_sync_tol  (cfg_sync_tol),
    .cfg_slope_thr (cfg_slope_thr),
    .cfg_blk_len   (cfg_blk_len),
    .cfg_off_clamp (cfg_off_clamp),
    .cfg_lock_thr  (cfg_lock_thr),
    .sts_lock      (sts_lock),
    .sts_drop      (sts_drop),
    .sts_ovf       (sts_ovf),
    .sts_stuff_ovf (sts_stuff_ovf),
    .sts_nomark    (sts_nomark),
    .slope_held    (slope_held),
    .too_few       (too_few),
    .solve_count   (solve_count),
    .freq          (freq),
    .fit_offset    (fit_offset),
    .fit_slope     (fit_slope),
    .off_data      (off_data),
    .srv_update    (fit_update)
  );

  // ==========================================================================
  // Servo port
  // ==========================================================================

  srv_out u_srv_out (
    .clk_qtr       (clk_qtr_root),
    .rst_qtr_n     (rst_qtr_n),
    .fit_update    (fit_update),
    .fit_offset    (fit_offset),
    .fit_slope     (fit_slope),
    .trk_lock      (sts_lock),
    .loop_lock     (loop_lock),
    .srv_offset    (srv_offset),
    .srv_slope     (srv_slope),
    .srv_update    (srv_update),
    .srv_lock      (srv_lock),
    .srv_loop_lock (srv_loop_lock)
  );

  // ==========================================================================
  // Write bus
  // ==========================================================================

  wbus_pipe u_wbus_pipe (
    .clk_bus   (clk_bus),
    .rst_bus_n (rst_bus_n),
    .wbus_in   (wbus_in),
    .wbus_out  (wbus_out)
  );

  // ==========================================================================
  // Top scan chains
  // ==========================================================================

  // scan_in[19:16] and scan_out[19:16] are the spine's own chains, two on
  // the synchronous clocks and two on clk_bus, stitched at scan insertion.
  assign scan_out[19:16] = 4'b0000;

endmodule
