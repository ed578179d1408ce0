// ============================================================================
// mtr_quad.sv
// Partition of four tracks with deskew FIFOs
// ============================================================================

module mtr_quad #(
  parameter int NTAPS = 4
) (
  input  logic        clk_smp,
  input  logic        clk_half,
  input  logic        clk_qtr,
  input  logic        rst_smp_n,
  input  logic        rst_half_n,
  input  logic        rst_qtr_n,

  input  logic [31:0] smp_data,

  output logic [63:0] det_data,
  output logic        det_valid,
  input  logic        det_ready,

  output logic [11:0] loop_err,
  output logic [3:0]  loop_act,
  input  logic [15:0] loop_phase,

  output logic [63:0] blk_err,
  output logic [3:0]  blk_drop,
  output logic [3:0]  blk_done,
  input  logic [63:0] off_data,
  input  logic        off_apply,

  output logic [39:0] dsk_mark,
  output logic [10:0] dsk_have,
  output logic [3:0]  dsk_found,
  output logic [3:0]  dsk_aligned,
  input  logic        dsk_start,
  input  logic [9:0]  dsk_pos,
  input  logic        dsk_cadence,
  input  logic        dsk_window,

  input  logic [3:0]  cfg_track_en,
  input  logic [7:0]  cfg_drop_thr,
  input  logic [2:0]  cfg_sync_tol,
  input  logic [11:0] cfg_blk_len,
  output logic [3:0]  sts_lock,
  output logic [3:0]  sts_drop,
  output logic [3:0]  sts_ovf,
  output logic [3:0]  sts_stuff_ovf,
  output logic [3:0]  sts_nomark,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  // clk_smp inputs
  logic [31:0] sample_q;
  logic [15:0] loop_phase_q;
  logic        off_apply_q;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      sample_q     <= '0;
      loop_phase_q <= '0;
      off_apply_q  <= 1'b0;
    end else begin
      sample_q     <= smp_data;
      loop_phase_q <= loop_phase;
      off_apply_q  <= off_apply;
    end
  end

  // clk_qtr configuration and offset shadows
  logic [3:0]  track_en_q;
  logic [7:0]  drop_thr_q;
  logic [2:0]  sync_tol_q;
  logic [11:0] blk_len_q;
  logic [63:0] off_shadow;

  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      track_en_q <= '0;
      drop_thr_q <= '0;
      sync_tol_q <= '0;
      blk_len_q  <= '0;
      off_shadow <= '0;
    end else begin
      track_en_q <= cfg_track_en;
      drop_thr_q <= cfg_drop_thr;
      sync_tol_q <= cfg_sync_tol;
      blk_len_q  <= cfg_blk_len;
      off_shadow <= off_data;
    end
  end

  // clk_half deskew inputs
  logic       start_q;
  logic [9:0] start_pos_q;
  logic       cadence_q;
  logic       late_window;

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      start_q     <= 1'b0;
      start_pos_q <= '0;
      cadence_q   <= 1'b0;
      late_window <= 1'b0;
    end else begin
      start_q     <= dsk_start;
      start_pos_q <= dsk_pos;
      cadence_q   <= dsk_cadence;
      late_window <= dsk_window;
    end
  end

  // ==========================================================================
  // Tracks
  // ==========================================================================

  logic [7:0]  sym_data      [4];
  logic [3:0]  sym_valid;
  logic [3:0]  sym_first;
  logic [1:0]  sym_skip      [4];
  logic [9:0]  err           [4];
  logic [3:0]  active;
  logic [3:0]  blk_end;
  logic [15:0] blk_err_hold  [4];
  logic [3:0]  blk_drop_hold;
  logic [3:0]  lock;
  logic [3:0]  drop;
  logic [3:0]  stuff_ovf;

  logic [9:0]  read_count;
  logic [9:0]  read_lag;
  logic [9:0]  last_pos;
  logic        issue_word;
  logic        issue_prime;
  logic        rd_capture;
  logic        out_load;
  logic        out_select;
  logic        skid_load;
  logic        out_valid;
  logic [10:0] have;

  logic [39:0] fill;
  logic [3:0]  counted;
  logic [3:0]  prime_need;
  logic [3:0]  found;
  logic [3:0]  aligned;
  logic [3:0]  ahead;
  logic [39:0] due;
  logic [3:0]  ovf_event;
  logic [3:0]  nomark_event;
  logic [63:0] out_data;

  for (genvar k = 0; k < 4; k++) begin : g_track

    mtr_track #(
      .NTAPS (NTAPS)
    ) u_track (
      .clk_smp       (clk_smp),
      .rst_smp_n     (rst_smp_n),
      .scan_en       (scan_en),
      .sample        (sample_q[8*k +: 8]),
      .loop_phase    (loop_phase_q),
      .off_value     (off_shadow[16*k +: 16]),
      .off_apply     (off_apply_q),
      .cfg_enable    (track_en_q[k]),
      .cfg_drop_thr  (drop_thr_q),
      .cfg_sync_tol  (sync_tol_q),
      .cfg_blk_len   (blk_len_q),
      .sym_data      (sym_data[k]),
      .sym_valid     (sym_valid[k]),
      .sym_first     (sym_first[k]),
      .sym_skip      (sym_skip[k]),
      .err           (err[k]),
      .active        (active[k]),
      .blk_end       (blk_end[k]),
      .blk_err_hold  (blk_err_hold[k]),
      .blk_drop_hold (blk_drop_hold[k]),
      .lock          (lock[k]),
      .drop          (drop[k]),
      .stuff_ovf     (stuff_ovf[k])
    );

    deskew_fifo u_fifo (
      .clk_smp       (clk_smp),
      .rst_smp_n     (rst_smp_n),
      .clk_half      (clk_half),
      .rst_half_n    (rst_half_n),
      .scan_en       (scan_en),
      .sym_data      (sym_data[k]),
      .sym_valid     (sym_valid[k]),
      .sym_first     (sym_first[k]),
      .sym_skip      (sym_skip[k]),
      .enable        (track_en_q[k]),
      .read_count    (read_count),
      .read_lag      (read_lag),
      .start         (start_q),
      .start_pos     (start_pos_q),
      .last_pos      (last_pos),
      .late_window   (late_window),
      .issue_word    (issue_word),
      .issue_prime   (issue_prime),
      .rd_capture    (rd_capture),
      .out_load      (out_load),
      .out_select    (out_select),
      .skid_load     (skid_load),
      .fill          (fill[10*k +: 10]),
      .counted       (counted[k]),
      .prime_need    (prime_need[k]),
      .found         (found[k]),
      .aligned       (aligned[k]),
      .ahead         (ahead[k]),
      .due           (due[10*k +: 10]),
      .ovf_event     (ovf_event[k]),
      .nomark_event  (nomark_event[k]),
      .out_data      (out_data[16*k +: 16])
    );

  end

  // ==========================================================================
  // Deskew read control and detector output
  // ==========================================================================

  dsk_read u_read (
    .clk_half      (clk_half),
    .rst_half_n    (rst_half_n),
    .cadence       (cadence_q),
    .start         (start_q),
    .start_pos     (start_pos_q),
    .det_ready     (det_ready),
    .fill          (fill),
    .counted       (counted),
    .ahead         (ahead),
    .prime_need    (prime_need),
    .read_count    (read_count),
    .read_lag      (read_lag),
    .last_pos      (last_pos),
    .issue_word    (issue_word),
    .issue_prime   (issue_prime),
    .rd_capture    (rd_capture),
    .out_load      (out_load),
    .out_select    (out_select),
    .skid_load     (skid_load),
    .out_valid     (out_valid),
    .have          (have)
  );

  // output registers live in the FIFOs and in dsk_read
  assign det_data  = out_data;
  assign det_valid = out_valid;

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      dsk_mark    <= '0;
      dsk_have    <= 11'h400;
      dsk_found   <= '0;
      dsk_aligned <= '0;
    end else begin
      dsk_mark    <= due;
      dsk_have    <= have;
      dsk_found   <= found;
      dsk_aligned <= aligned;
    end
  end

  // ==========================================================================
  // Loop error sum
  // ==========================================================================

  // The active mask gates the error register one edge later, so it takes
  // one stage more than the errors to stay with the word it describes.
  logic [10:0] err_low;
  logic [10:0] err_high;
  logic [3:0]  active_err;
  logic [3:0]  active_sum;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      err_low    <= '0;
      err_high   <= '0;
      active_err <= '0;
      active_sum <= '0;
      loop_err   <= '0;
      loop_act   <= '0;
    end else begin
      err_low    <= {err[0][9], err[0]} + {err[1][9], err[1]};
      err_high   <= {err[2][9], err[2]} + {err[3][9], err[3]};
      active_err <= active;
      active_sum <= active_err;
      loop_err   <= {err_low[10], err_low} + {err_high[10], err_high};
      loop_act   <= active_sum;
    end
  end

  // ==========================================================================
  // Status and block results to clk_qtr
  // ==========================================================================

  // Events are counted in their own domain and compared on clk_qtr, so
  // events closer than one clk_qtr cycle merge into one pulse.
  logic [3:0] done_toggle;
  logic [2:0] stuff_count [4];

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      done_toggle <= '0;
      for (int k = 0; k < 4; k++) begin
        stuff_count[k] <= '0;
      end
    end else begin
      done_toggle <= done_toggle ^ blk_end;
      for (int k = 0; k < 4; k++) begin
        if (stuff_ovf[k]) begin
          stuff_count[k] <= stuff_count[k] + 3'd1;
        end
      end
    end
  end

  logic [1:0] ovf_count    [4];
  logic [1:0] nomark_count [4];

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      for (int k = 0; k < 4; k++) begin
        ovf_count[k]    <= '0;
        nomark_count[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (ovf_event[k]) begin
          ovf_count[k] <= ovf_count[k] + 2'd1;
        end
        if (nomark_event[k]) begin
          nomark_count[k] <= nomark_count[k] + 2'd1;
        end
      end
    end
  end

  logic [2:0] stuff_seen  [4];
  logic [1:0] ovf_seen    [4];
  logic [1:0] nomark_seen [4];

  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      blk_err       <= '0;
      blk_drop      <= '0;
      blk_done      <= '0;
      sts_lock      <= '0;
      sts_drop      <= '0;
      sts_ovf       <= '0;
      sts_stuff_ovf <= '0;
      sts_nomark    <= '0;
      for (int k = 0; k < 4; k++) begin
        stuff_seen[k]  <= '0;
        ovf_seen[k]    <= '0;
        nomark_seen[k] <= '0;
      end
    end else begin
      blk_done <= done_toggle;
      blk_drop <= blk_drop_hold;
      sts_lock <= lock;
      sts_drop <= drop;
      for (int k = 0; k < 4; k++) begin
        blk_err[16*k +: 16] <= blk_err_hold[k];
        stuff_seen[k]       <= stuff_count[k];
        ovf_seen[k]         <= ovf_count[k];
        nomark_seen[k]      <= nomark_count[k];
        sts_stuff_ovf[k]    <= stuff_count[k] != stuff_seen[k];
        sts_ovf[k]          <= ovf_count[k] != ovf_seen[k];
        sts_nomark[k]       <= nomark_count[k] != nomark_seen[k];
      end
    end
  end

  assign scan_out = 4'b0000;

endmodule
