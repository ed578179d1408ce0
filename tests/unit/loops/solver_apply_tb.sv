// ============================================================================
// solver_apply_tb.sv
// Solver and apply joined for the unit check
// ============================================================================

module solver_apply_tb (
  input  logic         clk_smp,
  input  logic         clk_qtr,
  input  logic         rst_smp_n,
  input  logic         rst_qtr_n,
  input  logic [255:0] blk_err,
  input  logic [15:0]  blk_drop,
  input  logic [15:0]  blk_done,
  input  logic [15:0]  trk_lock,
  input  logic [15:0]  cfg_track_en,
  input  logic         cfg_solver_en,
  input  logic [15:0]  cfg_slope_thr,
  input  logic [11:0]  cfg_off_clamp,
  input  logic [11:0]  cfg_blk_len,
  output logic [255:0] off_data,
  output logic         apply_req,
  output logic         srv_update,
  output logic [15:0]  fit_offset,
  output logic [15:0]  fit_slope,
  output logic [7:0]   solve_count,
  output logic         slope_held,
  output logic         too_few,
  output logic [3:0]   off_apply
);

  logic apply_ack;

  solver u_solver (
    .clk_qtr       (clk_qtr),
    .rst_qtr_n     (rst_qtr_n),
    .scan_en       (1'b0),
    .blk_err       (blk_err),
    .blk_drop      (blk_drop),
    .blk_done      (blk_done),
    .trk_lock      (trk_lock),
    .cfg_track_en  (cfg_track_en),
    .cfg_solver_en (cfg_solver_en),
    .cfg_slope_thr (cfg_slope_thr),
    .cfg_off_clamp (cfg_off_clamp),
    .cfg_blk_len   (cfg_blk_len),
    .off_data      (off_data),
    .apply_req     (apply_req),
    .apply_ack     (apply_ack),
    .srv_update    (srv_update),
    .fit_offset    (fit_offset),
    .fit_slope     (fit_slope),
    .solve_count   (solve_count),
    .slope_held    (slope_held),
    .too_few       (too_few)
  );

  apply u_apply (
    .clk_smp   (clk_smp),
    .rst_smp_n (rst_smp_n),
    .apply_req (apply_req),
    .off_apply (off_apply),
    .apply_ack (apply_ack)
  );

  // Strobe only on a divider phase-0 edge, all four partitions together
  logic [1:0] phase;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (off_apply != 4'd0) begin
      assert (phase == 2'd0 && off_apply == 4'hF) else $error("off_apply not at divider phase 0");
    end
  end

endmodule
