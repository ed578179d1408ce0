// ============================================================================
// quad_tb.sv
// Partition glue logic of mtr_quad against its tracks
// ============================================================================

module quad_tb;

  localparam int SMP_CYCLES = 200000;

  // ==========================================================================
  // Clocks and reset
  // ==========================================================================

  logic clk_smp  = 1'b0;
  logic clk_half = 1'b0;
  logic clk_qtr  = 1'b0;
  logic rst_n    = 1'b0;
  int   phase    = 0;

  // all three rise in one time step, as at the divider
  initial begin
    #5;
    forever begin
      clk_smp = 1'b1;
      if (phase % 2 == 0) begin
        clk_half = 1'b1;
      end
      if (phase % 4 == 0) begin
        clk_qtr = 1'b1;
      end
      #5;
      clk_smp = 1'b0;
      if (phase % 2 == 1) begin
        clk_half = 1'b0;
      end
      if (phase % 4 == 2) begin
        clk_qtr = 1'b0;
      end
      #5;
      phase++;
    end
  end

  // ==========================================================================
  // Device
  // ==========================================================================

  logic [31:0] smp_data;
  logic [63:0] det_data;
  logic        det_valid;
  logic        det_ready;
  logic [11:0] loop_err;
  logic [3:0]  loop_act;
  logic [15:0] loop_phase;
  logic [63:0] blk_err;
  logic [3:0]  blk_drop;
  logic [3:0]  blk_done;
  logic [63:0] off_data;
  logic        off_apply;
  logic [39:0] dsk_mark;
  logic [10:0] dsk_have;
  logic [3:0]  dsk_found;
  logic [3:0]  dsk_aligned;
  logic        dsk_start;
  logic [9:0]  dsk_pos;
  logic        dsk_cadence;
  logic        dsk_window;
  logic [3:0]  cfg_track_en;
  logic [7:0]  cfg_drop_thr;
  logic [2:0]  cfg_sync_tol;
  logic [11:0] cfg_blk_len;
  logic [3:0]  sts_lock;
  logic [3:0]  sts_drop;
  logic [3:0]  sts_ovf;
  logic [3:0]  sts_stuff_ovf;
  logic [3:0]  sts_nomark;
  logic [3:0]  scan_out;

  mtr_quad #(
    .NTAPS (6)
  ) dut (
    .clk_smp       (clk_smp),
    .clk_half      (clk_half),
    .clk_qtr       (clk_qtr),
    .rst_smp_n     (rst_n),
    .rst_half_n    (rst_n),
    .rst_qtr_n     (rst_n),
    .smp_data      (smp_data),
    .det_data      (det_data),
    .det_valid     (det_valid),
    .det_ready     (det_ready),
    .loop_err      (loop_err),
    .loop_act      (loop_act),
    .loop_phase    (loop_phase),
    .blk_err       (blk_err),
    .blk_drop      (blk_drop),
    .blk_done      (blk_done),
    .off_data      (off_data),
    .off_apply     (off_apply),
    .dsk_mark      (dsk_mark),
    .dsk_have      (dsk_have),
    .dsk_found     (dsk_found),
    .dsk_aligned   (dsk_aligned),
    .dsk_start     (dsk_start),
    .dsk_pos       (dsk_pos),
    .dsk_cadence   (dsk_cadence),
    .dsk_window    (dsk_window),
    .cfg_track_en  (cfg_track_en),
    .cfg_drop_thr  (cfg_drop_thr),
    .cfg_sync_tol  (cfg_sync_tol),
    .cfg_blk_len   (cfg_blk_len),
    .sts_lock      (sts_lock),
    .sts_drop      (sts_drop),
    .sts_ovf       (sts_ovf),
    .sts_stuff_ovf (sts_stuff_ovf),
    .sts_nomark    (sts_nomark),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (4'b0000),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Track probes
  // ==========================================================================

  logic [9:0]  err          [4];
  logic [3:0]  active;
  logic [3:0]  blk_end;
  logic [15:0] blk_err_hold [4];
  logic [3:0]  blk_drop_hold;
  logic [3:0]  lock;
  logic [3:0]  drop;
  logic [3:0]  stuff_ovf;
  logic [3:0]  ovf_event;
  logic [3:0]  nomark_event;
  logic [15:0] off_value    [4];
  logic [3:0]  cfg_enable;
  logic [7:0]  cfg_drop_thr_in [4];
  logic [2:0]  cfg_sync_tol_in [4];
  logic [11:0] cfg_blk_len_in  [4];
  logic [13:0] offset_step     [4];

  for (genvar k = 0; k < 4; k++) begin : g_probe
    assign err[k]             = dut.g_track[k].u_track.err;
    assign active[k]          = dut.g_track[k].u_track.active;
    assign blk_end[k]         = dut.g_track[k].u_track.blk_end;
    assign blk_err_hold[k]    = dut.g_track[k].u_track.blk_err_hold;
    assign blk_drop_hold[k]   = dut.g_track[k].u_track.blk_drop_hold;
    assign lock[k]            = dut.g_track[k].u_track.lock;
    assign drop[k]            = dut.g_track[k].u_track.drop;
    assign stuff_ovf[k]       = dut.g_track[k].u_track.stuff_ovf;
    assign ovf_event[k]       = dut.g_track[k].u_fifo.ovf_event;
    assign nomark_event[k]    = dut.g_track[k].u_fifo.nomark_event;
    assign off_value[k]       = dut.g_track[k].u_track.off_value;
    assign cfg_enable[k]      = dut.g_track[k].u_track.cfg_enable;
    assign cfg_drop_thr_in[k] = dut.g_track[k].u_track.cfg_drop_thr;
    assign cfg_sync_tol_in[k] = dut.g_track[k].u_track.cfg_sync_tol;
    assign cfg_blk_len_in[k]  = dut.g_track[k].u_track.cfg_blk_len;
    assign offset_step[k]     = dut.g_track[k].u_track.u_phase_acc.offset_step;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Every track carries preamble, sync mark and data symbols as +-80
  // samples, each track with its own skew. The mark is 32'h1ACFFC1D.
  localparam logic [31:0] MARK  = 32'h1ACFFC1D;
  localparam int          FRAME = 64 + 32 + 600;

  int          skew [4] = '{0, 37, 150, 311};
  int          smp_cycle = 0;
  logic [15:0] phase_step;
  int unsigned seed = 7;

  function automatic logic symbol_bit(input int index);
    int position;
    position = index % FRAME;
    if (position < 64) begin
      return position[0];
    end else if (position < 96) begin
      return MARK[95 - position];
    end
    return 1'($urandom(index * 2654435761));
  endfunction

  function automatic logic [7:0] sample_of(input logic bit_value, input int index);
    logic [7:0] noise;
    noise = 8'($urandom(index * 40503 + 17) % 9) - 8'd4;
    return bit_value ? 8'd80 + noise : 8'd176 + noise;
  endfunction

  // A phase that drifts backwards in some stretches forces stuffs beyond
  // the slack, and per-track offsets spread them over the tracks.
  always @(negedge clk_smp) begin
    for (int k = 0; k < 4; k++) begin
      int index;
      index = smp_cycle - skew[k];
      smp_data[8*k +: 8] <= (index < 0) ? 8'd0 : sample_of(symbol_bit(index), 97 * index + k);
    end
    if ((smp_cycle / 20000) % 3 == 1) begin
      phase_step = 16'hFC00 + 16'($urandom(seed + smp_cycle) % 16'h0300);
    end else begin
      phase_step = 16'h0000;
    end
    loop_phase <= loop_phase + phase_step;
    off_apply  <= (smp_cycle % 4000 == 1000) || (smp_cycle % 4000 == 1001) || (smp_cycle % 9001 == 0);
    smp_cycle++;
  end

  // spine side on clk_half: starts, cadence and ready
  int half_cycle = 0;

  always @(negedge clk_half) begin
    dsk_start   <= (half_cycle % 700 == 300) || (half_cycle % 1900 == 301) || (half_cycle % 2300 == 302);
    dsk_pos     <= 10'($urandom(half_cycle));
    dsk_cadence <= ((half_cycle / 3000) % 2 == 0) && ($urandom(half_cycle + 5) % 8 != 0);
    dsk_window  <= (half_cycle % 700 >= 300) && (half_cycle % 700 < 500);
    det_ready   <= ($urandom(half_cycle + 11) % 5 != 0);
    half_cycle++;
  end

  // register side on clk_qtr
  int qtr_cycle = 0;

  always @(negedge clk_qtr) begin
    if (qtr_cycle % 3000 == 1500) begin
      cfg_track_en <= cfg_track_en ^ 4'b0100;
    end
    if (qtr_cycle % 5000 == 2500) begin
      cfg_drop_thr <= (cfg_drop_thr == 8'd24) ? 8'd90 : 8'd24;
    end
    if (qtr_cycle % 700 == 0) begin
      for (int k = 0; k < 4; k++) begin
        off_data[16*k +: 16] <= 16'($urandom(qtr_cycle + k) % 16'h1000) - 16'h0800 + 16'(k * 16'h0300);
      end
    end
    qtr_cycle++;
  end

  initial begin
    smp_data     = '0;
    loop_phase   = '0;
    off_apply    = 1'b0;
    off_data     = '0;
    dsk_start    = 1'b0;
    dsk_pos      = '0;
    dsk_cadence  = 1'b0;
    dsk_window   = 1'b0;
    det_ready    = 1'b1;
    cfg_track_en = 4'b1111;
    cfg_drop_thr = 8'd24;
    cfg_sync_tol = 3'd2;
    cfg_blk_len  = 12'd512;
    #42;
    rst_n = 1'b1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH smp cycle %0d: %s", smp_cycle, what);
    end
  endtask

  // --------------------------------------------------------------------------
  // Loop error sum and active mask (clk_smp)
  // --------------------------------------------------------------------------

  logic signed [11:0] err_sum [4];
  logic [3:0]         act_hist [4];
  int                 smp_edges = 0;
  int                 act_changes = 0;

  always @(posedge clk_smp) begin
    if (rst_n) begin
      if (smp_edges >= 4) begin
        if (loop_err !== err_sum[1]) begin
          fail($sformatf("loop_err %h, expected %h", loop_err, err_sum[1]));
        end
        if (loop_act !== act_hist[2]) begin
          fail($sformatf("loop_act %b, expected %b", loop_act, act_hist[2]));
        end
      end
      if (act_hist[0] != active) begin
        act_changes++;
      end
      err_sum[1]  = err_sum[0];
      err_sum[0]  = 12'($signed(err[0])) + 12'($signed(err[1])) + 12'($signed(err[2])) + 12'($signed(err[3]));
      act_hist[2] = act_hist[1];
      act_hist[1] = act_hist[0];
      act_hist[0] = active;
      smp_edges++;
    end
  end

  // --------------------------------------------------------------------------
  // Offset strobe depth
  // --------------------------------------------------------------------------

  // Every track's step register must take off_value minus the offset in
  // effect on the second clk_smp edge after off_apply at the pin and hold
  // zero otherwise, so that all four tracks step on one edge.
  logic        apply_last = 1'b0;
  logic [13:0] offset_ref [4];
  logic [13:0] step_ref   [4];
  int          steps_checked = 0;

  initial begin
    for (int k = 0; k < 4; k++) begin
      offset_ref[k] = '0;
      step_ref[k]   = '0;
    end
  end

  always @(posedge clk_smp) begin
    if (rst_n) begin
      for (int k = 0; k < 4; k++) begin
        if (offset_step[k] !== step_ref[k]) begin
          fail($sformatf("offset step %0d %h, expected %h", k, offset_step[k], step_ref[k]));
        end
        steps_checked += (step_ref[k] != '0) ? 1 : 0;
        step_ref[k] = apply_last ? off_value[k][13:0] - offset_ref[k] : '0;
        if (apply_last) begin
          offset_ref[k] = off_value[k][13:0];
        end
      end
      apply_last = off_apply;
    end
  end

  // --------------------------------------------------------------------------
  // Events into clk_qtr windows
  // --------------------------------------------------------------------------

  // An event seen at an edge at or after one clk_qtr edge and before the
  // next must give exactly one status pulse in the clk_qtr cycle after it.
  int stuff_window  [4];
  int ovf_window    [4];
  int nomark_window [4];
  int stuff_total   [4];
  int ovf_total     [4];
  int nomark_total  [4];
  int stuff_merged  = 0;
  int half_merged   = 0;
  int blk_ends      [4];

  logic [3:0]  done_ref;
  logic [15:0] frozen [4];

  initial begin
    for (int k = 0; k < 4; k++) begin
      stuff_window[k]  = 0;
      ovf_window[k]    = 0;
      nomark_window[k] = 0;
      stuff_total[k]   = 0;
      ovf_total[k]     = 0;
      nomark_total[k]  = 0;
      blk_ends[k]      = 0;
      frozen[k]        = '0;
    end
    done_ref = '0;
  end

  // expected clk_qtr outputs for the cycle after the next edge
  logic [3:0]  exp_stuff;
  logic [3:0]  exp_ovf;
  logic [3:0]  exp_nomark;
  logic [3:0]  exp_done;
  logic [3:0]  exp_lock;
  logic [3:0]  exp_drop;
  logic [3:0]  exp_blk_drop;
  logic [63:0] exp_blk_err;
  logic [63:0] exp_off;
  logic [3:0]  exp_en;
  logic [7:0]  exp_thr;
  logic [2:0]  exp_tol;
  logic [11:0] exp_len;
  logic [3:0]  last_done;
  int          qtr_edges = 0;
  int          done_toggles [4];
  int          sts_pulses = 0;

  initial begin
    for (int k = 0; k < 4; k++) begin
      done_toggles[k] = 0;
    end
    last_done = '0;
  end

  // clk_qtr checks run first in the time step, the window update after
  always @(posedge clk_qtr) begin
    if (rst_n) begin
      if (qtr_edges >= 2) begin
        if (sts_stuff_ovf !== exp_stuff) fail($sformatf("sts_stuff_ovf %b, expected %b", sts_stuff_ovf, exp_stuff));
        if (sts_ovf !== exp_ovf)         fail($sformatf("sts_ovf %b, expected %b", sts_ovf, exp_ovf));
        if (sts_nomark !== exp_nomark)   fail($sformatf("sts_nomark %b, expected %b", sts_nomark, exp_nomark));
        if (blk_done !== exp_done)       fail($sformatf("blk_done %b, expected %b", blk_done, exp_done));
        if (sts_lock !== exp_lock)       fail("sts_lock");
        if (sts_drop !== exp_drop)       fail("sts_drop");
        if (blk_drop !== exp_blk_drop)   fail("blk_drop");
        if (blk_err !== exp_blk_err)     fail("blk_err");
        for (int k = 0; k < 4; k++) begin
          if (off_value[k] !== exp_off[16*k +: 16]) fail($sformatf("off_value %0d", k));
          if (cfg_drop_thr_in[k] !== exp_thr || cfg_sync_tol_in[k] !== exp_tol || cfg_blk_len_in[k] !== exp_len) begin
            fail($sformatf("cfg at track %0d", k));
          end
          if (blk_done[k] != last_done[k]) begin
            done_toggles[k]++;
            if (blk_err[16*k +: 16] !== frozen[k]) begin
              fail($sformatf("blk_err %0d at its toggle %h, frozen %h", k, blk_err[16*k +: 16], frozen[k]));
            end
          end
        end
        if (cfg_enable !== exp_en) fail("cfg_track_en");
        sts_pulses += $countones({sts_stuff_ovf, sts_ovf, sts_nomark});
      end
      last_done    = blk_done;
      exp_done     = done_ref;
      exp_lock     = lock;
      exp_drop     = drop;
      exp_blk_drop = blk_drop_hold;
      exp_blk_err  = {blk_err_hold[3], blk_err_hold[2], blk_err_hold[1], blk_err_hold[0]};
      exp_off      = off_data;
      exp_en       = cfg_track_en;
      exp_thr      = cfg_drop_thr;
      exp_tol      = cfg_sync_tol;
      exp_len      = cfg_blk_len;
      for (int k = 0; k < 4; k++) begin
        exp_stuff[k]  = stuff_window[k] != 0;
        exp_ovf[k]    = ovf_window[k] != 0;
        exp_nomark[k] = nomark_window[k] != 0;
        stuff_merged += (stuff_window[k] > 1) ? 1 : 0;
        half_merged  += (ovf_window[k] > 1 || nomark_window[k] > 1) ? 1 : 0;
        stuff_window[k]  = 0;
        ovf_window[k]    = 0;
        nomark_window[k] = 0;
      end
      qtr_edges++;
    end
  end

  // Event counts sampled at their own edges. The #0 puts them after the
  // clk_qtr block of the same time step, so an event at a clk_qtr edge falls
  // into the next window, as in the partition.
  always @(posedge clk_smp) begin
    logic [3:0] stuff_now;
    logic [3:0] end_now;
    logic [15:0] hold_now [4];
    stuff_now = stuff_ovf;
    end_now   = blk_end;
    hold_now  = blk_err_hold;
    #0;
    if (rst_n) begin
      for (int k = 0; k < 4; k++) begin
        if (stuff_now[k]) begin
          stuff_window[k]++;
          stuff_total[k]++;
        end
        if (end_now[k]) begin
          done_ref[k] = ~done_ref[k];
          frozen[k]   = hold_now[k];
          blk_ends[k]++;
        end
      end
    end
  end

  always @(posedge clk_half) begin
    logic [3:0] ovf_now;
    logic [3:0] nomark_now;
    ovf_now    = ovf_event;
    nomark_now = nomark_event;
    #0;
    if (rst_n) begin
      for (int k = 0; k < 4; k++) begin
        if (ovf_now[k]) begin
          ovf_window[k]++;
          ovf_total[k]++;
        end
        if (nomark_now[k]) begin
          nomark_window[k]++;
          nomark_total[k]++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // End
  // --------------------------------------------------------------------------

  initial begin
    wait (smp_cycle == SMP_CYCLES);
    $display("events: stuff beyond slack %0d %0d %0d %0d, overflow %0d %0d %0d %0d, no mark %0d %0d %0d %0d",
             stuff_total[0], stuff_total[1], stuff_total[2], stuff_total[3],
             ovf_total[0], ovf_total[1], ovf_total[2], ovf_total[3],
             nomark_total[0], nomark_total[1], nomark_total[2], nomark_total[3]);
    $display("windows with two or more events: clk_smp %0d, clk_half %0d; status pulses %0d",
             stuff_merged, half_merged, sts_pulses);
    $display("block ends %0d %0d %0d %0d, blk_done toggles %0d %0d %0d %0d, active changes %0d",
             blk_ends[0], blk_ends[1], blk_ends[2], blk_ends[3],
             done_toggles[0], done_toggles[1], done_toggles[2], done_toggles[3], act_changes);
    $display("offset steps checked %0d", steps_checked);
    for (int k = 0; k < 4; k++) begin
      if (blk_ends[k] - done_toggles[k] > 1 || blk_ends[k] < done_toggles[k]) begin
        fail($sformatf("track %0d: %0d block ends against %0d toggles", k, blk_ends[k], done_toggles[k]));
      end
    end
    if (errors == 0) begin
      $display("PASS quad %0d clk_smp cycles", SMP_CYCLES);
    end else begin
      $display("FAIL quad %0d mismatches", errors);
    end
    $finish;
  end

endmodule
