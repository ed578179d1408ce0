// ============================================================================
// mtr_tb.sv
// Self-checking top-level testbench of mtr_top
// ============================================================================

module mtr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mtr_tape_pkg::*;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic         clk_smp       = 1'b0;
  logic         clk_bus       = 1'b0;
  logic         rst_n         = 1'b1;
  logic         bus_rst_n     = 1'b1;
  logic [63:0]  smp_w_data    = '0;
  logic [63:0]  smp_e_data    = '0;
  logic         det_w_clk;
  logic [127:0] det_w_data;
  logic [1:0]   det_w_valid;
  logic [1:0]   det_w_ready   = 2'b11;
  logic         det_e_clk;
  logic [127:0] det_e_data;
  logic [1:0]   det_e_valid;
  logic [1:0]   det_e_ready   = 2'b11;
  logic         srv_clk;
  logic [15:0]  srv_offset;
  logic [15:0]  srv_slope;
  logic         srv_update;
  logic [15:0]  srv_lock;
  logic         srv_loop_lock;
  logic         reg_req       = 1'b0;
  logic         reg_write     = 1'b0;
  logic [7:0]   reg_addr      = '0;
  logic [15:0]  reg_wdata     = '0;
  logic         reg_ack;
  logic [15:0]  reg_rdata;
  logic [145:0] wbus_in       = '0;
  logic [145:0] wbus_out;
  logic         test_mode     = 1'b0;
  logic         scan_en       = 1'b0;
  logic [19:0]  scan_in       = '0;
  logic [19:0]  scan_out;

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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run control and error count
  // ==========================================================================

  string       test_name      = "workload";
  int          seed           = 1;
  real         smp_period     = 5.5556;
  longint      cycle_limit    = 200000;
  int          errors         = 0;
  logic [31:0] bench_random   = 32'h2545_F491;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 100)
      $display("%0.1f ns ERROR %s", $realtime, text);
  endfunction

  function automatic int random_below(input int limit);
    bench_random = xorshift(bench_random);
    return int'(bench_random[30:0] % limit);
  endfunction

  task automatic finish_bench();
    $display("%0.1f ns summary: %0d clk_smp cycles, %0d errors", $realtime, smp_cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    last_smp_rise = 0.0;
  longint smp_cycle     = 0;

  // An event can be lost in Verilator when a delay ends on the time step of a
  // clock edge. clk_smp edges therefore fall on even picoseconds, clk_bus edges on
  // 1 modulo 4 and every other delay of the bench on 3 modulo 4.
  real half_period = 2.778;

  task automatic run_smp_clock();
    half_period = 0.002 * real'($rtoi(smp_period * 250.0 + 0.5));
    forever begin
      #(half_period);
      clk_smp = 1'b1;
      last_smp_rise = $realtime;
      smp_cycle++;
      #(half_period);
      clk_smp = 1'b0;
    end
  endtask

  task automatic run_bus_clock();
    #3.301;
    forever begin
      #5.0;
      clk_bus = ~clk_bus;
    end
  endtask

  task automatic async_delay(input real ns);
    longint now;
    longint target;
    now = longint'($realtime * 1000.0 + 0.5);
    target = now + longint'(ns * 1000.0 + 0.5);
    target += (3 - target % 4 + 4) % 4;
    #(real'(target - now) / 1000.0);
  endtask

  task automatic smp_cycles(input int count);
    repeat (count) @(posedge clk_smp);
  endtask

  // Watchdog
  always @(posedge clk_smp) begin
    if (smp_cycle > cycle_limit) begin
      fail($sformatf("watchdog after %0d clk_smp cycles in run %s", smp_cycle, test_name));
      finish_bench();
    end
  end

  // ==========================================================================
  // Tape: symbols, marks and per-track masks
  // ==========================================================================

  bit          tx_symbol [TRACKS][SYMBOLS];
  bit          masked    [TRACKS][SYMBOLS];
  logic [31:0] block_key [TRACKS][BLOCKS];
  real         pulse     [PULSE_POINTS];
  int          pulse_reach = 4;
  real         roll_off    = 0.25;
  real         signal_level = 56.0;
  int          blk_len    = 512;
  int          block_span = PREAMBLE_LEN + MARK_LEN + 512;

  function automatic int block_start(input int block);
    return LEAD_LEN + block * block_span;
  endfunction

  function automatic int data_first(input int block);
    return block_start(block) + PREAMBLE_LEN + MARK_LEN;
  endfunction

  function automatic int data_last(input int block);
    return block_start(block) + block_span - 1;
  endfunction

  // Only data symbols are judged: a recentre may drop a preamble symbol
  function automatic bit is_data(input int n);
    return n >= LEAD_LEN && n < SYMBOLS && (n - LEAD_LEN) % block_span >= PREAMBLE_LEN + MARK_LEN;
  endfunction

  // Data of one block in runs of RUN_MIN to RUN_MAX equal symbols. A last run
  // cut to one symbol takes the value before it, so no single run is left at
  // the preamble.
  function automatic void fill_data(input int t, input int first, inout logic [31:0] state);
    int  last;
    int  length;
    bit  level;
    state = xorshift(state);
    level = state[7];
    last = first + blk_len;
    if (last > SYMBOLS)
      last = SYMBOLS;
    for (int n = first; n < last; n += length) begin
      state = xorshift(state);
      length = RUN_MIN + int'(state[30:8] % (RUN_MAX - RUN_MIN + 1));
      for (int i = n; i < n + length && i < last; i++)
        tx_symbol[t][i] = (i == last - 1 && i == n) ? ~level : level;
      level = ~level;
    end
  endfunction

  function automatic logic [31:0] data_key(input int t, input int first);
    logic [31:0] key;
    for (int i = 0; i < 32; i++)
      key[31 - i] = tx_symbol[t][first + i];
    return key;
  endfunction

  function automatic void build_tape(input int data_length);
    logic [31:0] state;
    int          first;
    bit          unique_key;
    blk_len = data_length;
    block_span = PREAMBLE_LEN + MARK_LEN + data_length;
    for (int t = 0; t < TRACKS; t++) begin
      state = 32'h6A09_E667 ^ (32'h9E37_79B9 * (t + 1)) ^ seed;
      for (int n = 0; n < SYMBOLS; n++) begin
        masked[t][n] = 1'b0;
        if (n < LEAD_LEN)
          tx_symbol[t][n] = (n % 4) < 2;
        else if ((n - LEAD_LEN) % block_span < PREAMBLE_LEN)
          tx_symbol[t][n] = ((n - LEAD_LEN) % block_span % 4) < 2;
        else if ((n - LEAD_LEN) % block_span < PREAMBLE_LEN + MARK_LEN)
          tx_symbol[t][n] = SYNC_MARK[31 - ((n - LEAD_LEN) % block_span - PREAMBLE_LEN)];
      end

      // The first 32 data symbols name the block, so they differ between blocks
      for (int block = 0; data_first(block) < SYMBOLS; block++) begin
        first = data_first(block);
        do begin
          fill_data(t, first, state);
          unique_key = 1'b1;
          if (block < BLOCKS && first + 32 <= SYMBOLS) begin
            block_key[t][block] = data_key(t, first);
            for (int b = 0; b < block; b++)
              if (block_key[t][b] == block_key[t][block])
                unique_key = 1'b0;
          end
        end while (!unique_key);
      end

      // Run-length rule of the read signal, the mark excepted
      for (int n = LEAD_LEN + 1; n < SYMBOLS - 1; n++)
        if (tx_symbol[t][n] != tx_symbol[t][n - 1] && tx_symbol[t][n] != tx_symbol[t][n + 1]
            && ((n - LEAD_LEN) % block_span < PREAMBLE_LEN
                || (n - LEAD_LEN) % block_span >= PREAMBLE_LEN + MARK_LEN))
          fail($sformatf("tape of track %0d has a single-symbol run at %0d", t, n));
    end
  endfunction

  // Pulse table over the largest reach; the sum stops where every tail value
  // stays below a tenth of a count
  function automatic void build_pulse();
    int centre;
    int last;
    centre = PULSE_REACH_MAX * PULSE_STEPS;
    last = 0;
    for (int i = 0; i < PULSE_POINTS; i++) begin
      pulse[i] = raised_cosine(real'(i - centre) / real'(PULSE_STEPS), roll_off);
      if (i >= centre && signal_level * (pulse[i] < 0.0 ? -pulse[i] : pulse[i]) >= 0.1)
        last = i - centre;
    end
    pulse_reach = last / PULSE_STEPS + 1;
    if (pulse_reach > PULSE_REACH_MAX)
      pulse_reach = PULSE_REACH_MAX;
  endfunction

  // ==========================================================================
  // Tape: signal generator
  // ==========================================================================

  real    tape_phase             = 260.0;
  real    rate                   = 1.0;
  real    rate_target            = 1.0;
  real    rate_step              = 0.0;
  real    delay     [TRACKS];
  real    amplitude [TRACKS];
  real    block_end_time [BLOCKS];
  int     block_end_count        = 0;
  logic [31:0] noise_state       = 32'h1234_5678;

  // Symbol position of a track at the current sample
  function automatic real track_position(input int t);
    return tape_phase - delay[t];
  endfunction

  function automatic logic [7:0] track_sample(input int t);
    real    position;
    real    sum;
    int     first;
    int     index;
    int     level;
    position = track_position(t);
    first = $rtoi($floor(position)) - pulse_reach + 1;
    sum = 0.0;
    for (int n = first; n < first + 2 * pulse_reach; n++) begin
      index = $rtoi((position - real'(n)) * PULSE_STEPS + PULSE_REACH_MAX * PULSE_STEPS + 0.5);
      if (n >= 0 && n < SYMBOLS && index >= 0 && index < PULSE_POINTS)
        sum += tx_symbol[t][n] ? pulse[index] : -pulse[index];
    end
    noise_state = xorshift(noise_state);
    level = $rtoi($floor(amplitude[t] * sum + real'(noise_state[1:0]) * 0.25 + 0.125));
    if (level > 127)
      level = 127;
    if (level < -128)
      level = -128;
    return level[7:0];
  endfunction

  // Symbols near the head position of a faded or disturbed track are not judged
  function automatic void mask_near(input int t, input int behind, input int ahead);
    int centre;
    centre = $rtoi($floor(track_position(t)));
    for (int n = centre - behind; n <= centre + ahead; n++)
      if (n >= 0 && n < SYMBOLS)
        masked[t][n] = 1'b1;
  endfunction

  logic [15:0] tracks_on = 16'hFFFF;

  // Samples change on the falling edge, away from the clk_smp root edge
  always @(negedge clk_smp) begin
    logic [7:0] sample;
    real        latest;
    bit         any;
    for (int t = 0; t < TRACKS; t++) begin
      sample = track_sample(t);
      if (t < 8)
        smp_w_data[8 * t +: 8] = sample;
      else
        smp_e_data[8 * (t - 8) +: 8] = sample;
      if (amplitude[t] < signal_level / 2.0)
        mask_near(t, 8, 24);
    end

    // Block end at the latest live track
    any = 1'b0;
    latest = 0.0;
    for (int t = 0; t < TRACKS; t++) begin
      if (tracks_on[t] && amplitude[t] >= signal_level / 2.0) begin
        if (!any || track_position(t) < latest)
          latest = track_position(t);
        any = 1'b1;
      end
    end
    if (any && block_end_count < BLOCKS && latest >= real'(data_last(block_end_count))) begin
      block_end_time[block_end_count] = $realtime;
      block_end_count++;
    end

    tape_phase += rate;
    if (rate < rate_target - rate_step / 2.0)
      rate += rate_step;
    else if (rate > rate_target + rate_step / 2.0)
      rate -= rate_step;
    else
      rate = rate_target;
  end

  // ==========================================================================
  // Detector ports: symbol and alignment check
  // ==========================================================================

  logic [15:0] lane_seen       = '0;
  bit          synced          [TRACKS];
  int          next_index      [TRACKS];
  longint      received        [TRACKS];
  logic [63:0] history         [TRACKS];
  int          mismatches      [TRACKS];
  int          slips           [TRACKS];
  int          slip_sum        [TRACKS];
  int          marks_judged    [TRACKS];
  longint      block_offset    [BLOCKS];
  bit          block_offset_set [BLOCKS];
  bit          judging         = 1'b0;
  logic [15:0] judge_mask      = '0;
  int          misaligned      = 0;
  int          repeats         [TRACKS];

  // Interpolant error at the symbol centre, by lane half (earlier, later)
  real         centre_squares  [TRACKS][2];
  int          centre_count    [TRACKS][2];
  bit          centre_judged   = 1'b0;

  // The first symbols of every stream are kept until its first mark
  localparam int RX_DEPTH = 4096;
  bit          rx_symbol       [TRACKS][RX_DEPTH];
  logic [15:0] rx_lane         [TRACKS][RX_DEPTH / 2];
  bit          first_checked   [TRACKS];
  int          first_index     = 0;
  bit          first_index_set = 1'b0;
  bit          first_words     = 1'b1;
  int          hold_received   [TRACKS];

  // Every judged track of a block reads its mark at the same word position
  function automatic bit is_mark(input int n);
    return n >= LEAD_LEN && n < SYMBOLS && (n - LEAD_LEN) % block_span >= PREAMBLE_LEN
           && (n - LEAD_LEN) % block_span < PREAMBLE_LEN + MARK_LEN;
  endfunction

  // Streams are aligned in content from their first word. At the first mark
  // of a stream that began at most a block earlier, every symbol received
  // since the first word is judged, the preamble aside, and the symbol of
  // the first word must be the same on every track.
  function automatic int first_words_wrong(input int t, input int first, input int from, input int to,
                                          input bit report);
    int n;
    int wrong;
    wrong = 0;
    for (int k = from; k < to; k++) begin
      n = first + k;
      if (n >= 0 && !masked[t][n] && (is_data(n) || is_mark(n)) && rx_symbol[t][k] != tx_symbol[t][n]) begin
        wrong++;
        if (report && wrong <= 2)
          fail($sformatf("track %0d symbol %0d of word %0d after its first start decoded %0d (lane 0x%04h)",
                         t, n, k / 2, rx_symbol[t][k], rx_lane[t][k / 2]));
      end
    end
    return wrong;
  endfunction

  // A held port can overflow a track that has not yet reached its first mark.
  // Its stream then carries the words sent and held before the overflow, from
  // the common start, and goes on at the realigned block, so the mark gives
  // the start of the second part only. The change must come on a word
  // boundary within the words that the port held (HELD_WORDS).
  localparam int HELD_WORDS = 5;

  function automatic void first_words_check(input int t, input int found_next);
    int first;
    int base;
    int split;
    int best;
    int wrong;
    first_checked[t] = 1'b1;
    if (!first_words || received[t] > block_span + 2 * MARK_LEN || !tracks_on[t])
      return;
    first = found_next - int'(received[t]);
    if (hold_received[t] >= 0 && first_index_set && first != first_index) begin
      base = hold_received[t] - hold_received[t] % 2;
      split = base;
      best = -1;
      for (int m = base; m <= base + 2 * HELD_WORDS && m <= int'(received[t]); m += 2) begin
        wrong = first_words_wrong(t, first_index, 0, m, 1'b0) + first_words_wrong(t, first, m, int'(received[t]), 1'b0);
        if (best < 0 || wrong < best) begin
          best = wrong;
          split = m;
        end
      end
      void'(first_words_wrong(t, first_index, 0, split, 1'b1));
      void'(first_words_wrong(t, first, split, int'(received[t]), 1'b1));
      return;
    end
    void'(first_words_wrong(t, first, 0, int'(received[t]), 1'b1));
    if (!first_index_set) begin
      first_index = first;
      first_index_set = 1'b1;
    end else if (first != first_index) begin
      fail($sformatf("track %0d began its stream at symbol %0d, other tracks at %0d", t, first, first_index));
    end
  endfunction

  function automatic void mark_found(input int t, input int block, input int found_next);
    longint offset;
    if (synced[t] && next_index[t] != found_next) begin
      slips[t]++;
      slip_sum[t] += found_next - next_index[t];
      if (judging && judge_mask[t])
        fail($sformatf("track %0d mark of block %0d %0d symbols from its count", t, block, found_next - next_index[t]));
    end
    if (synced[t] && judging && judge_mask[t] && repeats[t] > 2)
      fail($sformatf("track %0d repeated %0d preamble symbols before block %0d", t, repeats[t], block));
    repeats[t] = 0;
    if (!synced[t] && !first_checked[t])
      first_words_check(t, found_next);
    synced[t] = 1'b1;
    next_index[t] = found_next;
    offset = longint'(found_next) - received[t];
    if (!judging || !judge_mask[t])
      return;
    marks_judged[t]++;
    if (!block_offset_set[block]) begin
      block_offset[block] = offset;
      block_offset_set[block] = 1'b1;
    end else if (offset != block_offset[block]) begin
      misaligned++;
      fail($sformatf("track %0d mark of block %0d off by %0d symbols", t, block, offset - block_offset[block]));
    end
  endfunction

  // A synced track takes its block from its own count, which a recentre in the
  // preamble may have moved by a symbol or two.
  function automatic void mark_check(input int t);
    int block;
    int found_next;
    if (synced[t] && history[t][31:0] == SYNC_MARK) begin
      block = (next_index[t] - LEAD_LEN - PREAMBLE_LEN - MARK_LEN + block_span / 2) / block_span;
      found_next = data_first(block);
      if (block >= 0 && block < BLOCKS && found_next - next_index[t] <= 8 && next_index[t] - found_next <= 8) begin
        mark_found(t, block, found_next);
      end else begin
        slips[t]++;
        synced[t] = 1'b0;
        if (judging && judge_mask[t])
          fail($sformatf("track %0d jumped to a mark %0d symbols from its count", t, found_next - next_index[t]));
      end
      return;
    end
    if (!synced[t] && history[t][63:32] == SYNC_MARK) begin
      block = -1;
      for (int b = 0; b < BLOCKS && block < 0; b++)
        if (block_key[t][b] == history[t][31:0])
          block = b;
      if (block >= 0)
        mark_found(t, block, data_first(block) + 32);
    end
  endfunction

  // A dropped preamble symbol comes back as a word of two equal symbols,
  // so a preamble symbol may differ from the tape only in such a word.
  function automatic void feed(input int t, input bit symbol, input bit pair_equal, input logic [7:0] value,
                              input int half);
    int  n;
    real error;
    if (received[t] < RX_DEPTH) begin
      rx_symbol[t][received[t]] = symbol;
      rx_lane[t][received[t] / 2] = lane_seen;
    end
    received[t]++;
    history[t] = {history[t][62:0], symbol};
    if (synced[t]) begin
      n = next_index[t];
      if (judging && judge_mask[t] && n >= 0 && n < SYMBOLS && !masked[t][n] && symbol != tx_symbol[t][n]) begin
        if (is_data(n) || is_mark(n)) begin
          mismatches[t]++;
          if (mismatches[t] <= 2)
            fail($sformatf("track %0d symbol %0d decoded %0d (lane 0x%04h)", t, n, symbol, lane_seen));
        end else if (n >= LEAD_LEN) begin
          repeats[t]++;
          if (!pair_equal)
            fail($sformatf("track %0d preamble symbol %0d decoded %0d in a word of two symbols (lane 0x%04h)",
                           t, n, symbol, lane_seen));
        end
      end
      if (centre_judged && judging && judge_mask[t] && n >= 0 && n < SYMBOLS && !masked[t][n] && is_data(n)) begin
        error = real'($signed(value)) - (tx_symbol[t][n] ? signal_level : -signal_level);
        centre_squares[t][half] += error * error;
        centre_count[t][half]++;
      end
      next_index[t]++;
    end
    mark_check(t);
  endfunction

  function automatic void judge_start(input logic [15:0] mask);
    judge_mask = mask;
    judging = 1'b1;
  endfunction

  function automatic void judge_pause(input logic [15:0] mask);
    judge_mask &= ~mask;
  endfunction

  function automatic void judge_resume(input logic [15:0] mask);
    judge_mask |= mask;
  endfunction

  function automatic void require_aligned(input logic [15:0] mask);
    for (int t = 0; t < TRACKS; t++)
      if (mask[t] && marks_judged[t] == 0)
        fail($sformatf("track %0d never aligned", t));
  endfunction

  // The rms error of the interpolants at the symbol centres, each lane half
  // apart, stays within a fraction of the amplitude
  function automatic void check_centre_error(input logic [15:0] mask, input real limit);
    real rms;
    real worst;
    worst = 0.0;
    for (int t = 0; t < TRACKS; t++) begin
      for (int half = 0; half < 2; half++) begin
        if (mask[t] && centre_count[t][half] < 500) begin
          fail($sformatf("track %0d: only %0d interpolants judged at the symbol centre", t, centre_count[t][half]));
        end else if (mask[t]) begin
          rms = $sqrt(centre_squares[t][half] / real'(centre_count[t][half]));
          if (rms > worst)
            worst = rms;
          if (rms > limit * signal_level)
            fail($sformatf("track %0d, byte %0d of its lane: rms error %0.2f counts at the symbol centre, at most %0.2f",
                           t, half, rms, limit * signal_level));
        end
      end
    end
    $display("interpolant rms error at the symbol centre: at most %0.1f %% of the amplitude",
             100.0 * worst / signal_level);
  endfunction

  function automatic void checker_clear();
    judging = 1'b0;
    for (int t = 0; t < TRACKS; t++) begin
      synced[t] = 1'b0;
      next_index[t] = 0;
      received[t] = 0;
      history[t] = '0;
      marks_judged[t] = 0;
      repeats[t] = 0;
      first_checked[t] = 1'b0;
      hold_received[t] = -1;
    end
    first_index_set = 1'b0;
    for (int b = 0; b < BLOCKS; b++)
      block_offset_set[b] = 1'b0;
  endfunction

  // ==========================================================================
  // Detector ports: handshake, ready and throughput
  // ==========================================================================

  bit          port_valid_last [4];
  bit          port_ready_last [4];
  logic [63:0] port_data_last  [4];
  longint      transfers       [4];
  bit          stall_hold      [4];
  int          stall_left      [4];
  int          stall_gap       [4];
  int          stall_since     [4];
  int          stall_pattern   [4];
  bit          lanes_zero_check = 1'b1;
  bit          in_reset        = 1'b1;

  function automatic bit next_ready(input int p);
    if (stall_hold[p]) begin
      for (int t = 4 * p; t < 4 * p + 4; t++)
        if (hold_received[t] < 0 && !first_checked[t] && received[t] > 0)
          hold_received[t] = int'(received[t]);
      return 1'b0;
    end
    if (stall_pattern[p] > 0) begin
      stall_pattern[p]--;
      return stall_pattern[p] % 3 == 0;
    end
    stall_since[p]++;
    if (stall_left[p] > 0 && stall_since[p] > stall_gap[p] && random_below(4) == 0) begin
      stall_left[p]--;
      stall_since[p] = 0;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void port_edge(input int p, input bit valid, input bit ready, input logic [63:0] data);
    if (!in_reset && port_valid_last[p] && !port_ready_last[p]) begin
      if (!valid)
        fail($sformatf("detector port %0d dropped valid before the transfer", p));
      else if (data != port_data_last[p])
        fail($sformatf("detector port %0d changed data while valid waited", p));
    end
    if (!in_reset && !valid && data != port_data_last[p])
      fail($sformatf("detector port %0d changed data while valid was low", p));
    if (valid && ready && !in_reset) begin
      transfers[p]++;
      for (int k = 0; k < 4; k++) begin
        if (lanes_zero_check && !tracks_on[4 * p + k] && data[16 * k +: 16] != 16'h0000)
          fail($sformatf("disabled track %0d lane not zero", 4 * p + k));
        lane_seen = data[16 * k +: 16];
        feed(4 * p + k, !data[16 * k + 7], data[16 * k + 7] == data[16 * k + 15], data[16 * k +: 8], 0);
        feed(4 * p + k, !data[16 * k + 15], data[16 * k + 7] == data[16 * k + 15], data[16 * k + 8 +: 8], 1);
      end
    end
    port_valid_last[p] = valid;
    port_ready_last[p] = ready;
    port_data_last[p] = data;
  endfunction

  // Outputs are taken on the falling edge and judged on the next rising edge,
  // which keeps the bench clear of the order of events inside one time step.
  longint      det_w_edges = 0;
  logic [1:0]  w_valid_seen = '0;
  logic [1:0]  e_valid_seen = '0;
  logic [127:0] w_data_seen = '0;
  logic [127:0] e_data_seen = '0;

  always @(negedge det_w_clk) begin
    w_valid_seen = det_w_valid;
    w_data_seen = det_w_data;
    det_w_ready = {next_ready(1), next_ready(0)};
  end

  always @(negedge det_e_clk) begin
    e_valid_seen = det_e_valid;
    e_data_seen = det_e_data;
    det_e_ready = {next_ready(3), next_ready(2)};
  end

  always @(posedge det_w_clk) begin
    det_w_edges++;
    port_edge(0, w_valid_seen[0], det_w_ready[0], w_data_seen[63:0]);
    port_edge(1, w_valid_seen[1], det_w_ready[1], w_data_seen[127:64]);
  end

  always @(posedge det_e_clk) begin
    port_edge(2, e_valid_seen[0], det_e_ready[0], e_data_seen[63:0]);
    port_edge(3, e_valid_seen[1], det_e_ready[1], e_data_seen[127:64]);
  end

  // ==========================================================================
  // Servo port
  // ==========================================================================

  logic [15:0] srv_offset_seen  = '0;
  logic [15:0] srv_slope_seen   = '0;
  logic [15:0] srv_lock_seen    = '0;
  bit          srv_loop_seen    = 1'b0;
  bit          srv_update_seen  = 1'b0;
  logic [15:0] srv_offset_last  = '0;
  logic [15:0] srv_slope_last   = '0;
  bit          srv_update_last  = 1'b0;
  int          updates          = 0;
  int          update_block     = -1;
  real         latency_worst    = 0.0;
  bit          latency_check    = 1'b0;
  real         update_edge      = -1.0;
  longint      srv_edges        = 0;

  always @(negedge srv_clk) begin
    srv_offset_seen = srv_offset;
    srv_slope_seen = srv_slope;
    srv_update_seen = srv_update;
    srv_lock_seen = srv_lock;
    srv_loop_seen = srv_loop_lock;
  end

  always @(posedge srv_clk) begin
    int  block;
    real latency;
    srv_edges++;
    if (!in_reset) begin
      if (!srv_update_seen && (srv_offset_seen != srv_offset_last || srv_slope_seen != srv_slope_last))
        fail("srv_offset or srv_slope changed without srv_update");
      if (srv_update_seen && srv_update_last)
        fail("srv_update high for more than one srv_clk cycle");
      if (srv_update_seen) begin
        updates++;
        update_edge = $realtime;
        block = block_end_count - 1;
        if (block > update_block) begin
          latency = (update_edge - block_end_time[block]) / (4.0 * smp_period);
          if (latency_check) begin
            if (latency > latency_worst)
              latency_worst = latency;
            if (latency > 30.0)
              fail($sformatf("solve-and-update took %0.1f clk_qtr cycles after block %0d", latency, block));
            if (block > update_block + 1 && update_block >= 0)
              fail($sformatf("no srv_update for block %0d", block - 1));
          end
          update_block = block;
        end else if (latency_check) begin
          fail("srv_update without a new block end");
        end
      end
    end
    srv_offset_last = srv_offset_seen;
    srv_slope_last = srv_slope_seen;
    srv_update_last = srv_update_seen;
  end

  // ==========================================================================
  // Clocks: divided edges on clk_smp edges, no runt pulses
  // ==========================================================================

  real det_w_rise = -1.0;
  real det_e_rise = -1.0;
  real srv_rise   = -1.0;
  real det_w_fall = -1.0;
  real srv_fall   = -1.0;
  bit  det_w_rose = 1'b0;
  bit  det_e_rose = 1'b0;
  bit  srv_rose   = 1'b0;
  bit  divided    = 1'b0;

  function automatic bit same_time(input real a, input real b);
    return a - b < 0.002 && b - a < 0.002;
  endfunction

  always @(posedge det_w_clk) begin
    if (!divided) begin
      det_w_fall = -1.0;
      det_w_rise = -1.0;
    end else if (!same_time($realtime, last_smp_rise))
      fail("det_w_clk rose off a clk_smp edge");
    else if (det_w_fall >= 0.0 && $realtime - det_w_fall < smp_period - 0.01)
      fail("det_w_clk low pulse shorter than one clk_smp period");
    if (divided) begin
      det_w_rise = $realtime;
      det_w_rose = 1'b1;
    end
  end

  always @(negedge det_w_clk) begin
    if (divided && det_w_rise >= 0.0 && !same_time($realtime - det_w_rise, smp_period))
      fail($sformatf("det_w_clk high for %0.3f ns", $realtime - det_w_rise));
    det_w_fall = divided ? $realtime : -1.0;
  end

  always @(posedge det_e_clk) begin
    if (divided && !same_time($realtime, last_smp_rise))
      fail("det_e_clk rose off a clk_smp edge");
    det_e_rise = $realtime;
    det_e_rose = divided;
  end

  always @(posedge srv_clk) begin
    if (!divided) begin
      srv_fall = -1.0;
      srv_rise = -1.0;
    end else begin
      if (!same_time($realtime, last_smp_rise))
        fail("srv_clk rose off a clk_smp edge");
      if (srv_fall >= 0.0 && $realtime - srv_fall < 2.0 * smp_period - 0.01)
        fail("srv_clk low pulse shorter than two clk_smp periods");
      srv_rise = $realtime;
      srv_rose = 1'b1;
    end
  end

  always @(negedge srv_clk) begin
    // A reset may end a high time after one clk_smp cycle, never between edges
    if (divided && srv_rise >= 0.0 && !same_time($realtime - srv_rise, 2.0 * smp_period)
        && !(!rst_n && same_time($realtime - srv_rise, smp_period)))
      fail($sformatf("srv_clk high for %0.3f ns", $realtime - srv_rise));
    srv_fall = divided ? $realtime : -1.0;
  end

  // In test mode every forwarded clock is a copy of clk_smp. The bench looks
  // at them a quarter period after each clk_smp edge.
  bit  test_clocks = 1'b0;
  int  copies      = 0;

  always @(clk_smp) begin
    bit level;
    level = clk_smp;
    if (test_clocks) begin
      async_delay(smp_period / 4.0);
      if (test_clocks) begin
        copies++;
        if (det_w_clk != level || det_e_clk != level || srv_clk != level)
          fail($sformatf("test mode: det_w_clk %0d, det_e_clk %0d, srv_clk %0d a quarter period after clk_smp went to %0d",
                         det_w_clk, det_e_clk, srv_clk, level));
      end
    end
  end

  // Every srv_clk edge is a divider phase 0 edge, where both divided clocks rise
  always @(negedge clk_smp) begin
    if (det_w_rose != det_e_rose)
      fail("det_w_clk and det_e_clk rose on different clk_smp edges");
    if (srv_rose && !det_w_rose)
      fail("srv_clk rose without det_w_clk");
    det_w_rose = 1'b0;
    det_e_rose = 1'b0;
    srv_rose = 1'b0;
  end

  // ==========================================================================
  // Reset behaviour at the ports
  // ==========================================================================

  // From a random start a register holds its value until a falling clear
  // reaches it, and the divider is cleared only on the third or fourth
  // clk_smp edge after rst_n falls. No output is judged before that edge.
  localparam int RESET_ACTS = 4;

  // A release flip-flop can start low, and its domain reset then never falls.
  // The clk_half and clk_qtr registers would keep their random values through
  // the first reset, since their clocks are stopped. rst_n therefore starts
  // high until every release flip-flop has loaded div_run, which takes at most
  // eight clk_smp edges.
  localparam int RESET_START = 8;

  // The divided clocks restart on the release edge, at divider phase 0, which
  // is the fifth clk_smp edge after rst_n rises, or the sixth if the first
  // synchronizer stage resolves late.
  localparam int RELEASE_FIRST = 5;
  localparam int RELEASE_LAST  = 6;

  longint rst_low_since   = 0;
  longint rst_high_since  = 0;
  bit     reset_acted     = 1'b0;
  bit     release_pending = 1'b0;
  longint half_restart    = -1;
  longint qtr_restart     = -1;
  real    release_time    = -1.0;

  always @(posedge clk_smp) begin
    if (!rst_n && smp_cycle - rst_low_since >= RESET_ACTS && !reset_acted) begin
      reset_acted = 1'b1;
      divided = 1'b1;
    end
    if (!rst_n || (release_pending && half_restart < 0)) begin
      if (smp_cycle - rst_low_since >= RESET_ACTS) begin
        if (det_w_valid != 2'b00 || det_e_valid != 2'b00)
          fail("detector valid high before the release of rst_n");
        if (srv_update || reg_ack || srv_lock != '0 || srv_loop_lock)
          fail("srv_update, reg_ack or a lock flag high before the release of rst_n");
      end
      if (!rst_n && smp_cycle - rst_low_since >= 5 && (det_w_clk || det_e_clk || srv_clk))
        fail("divided clock high while rst_n is low");
    end
    if (rst_n && release_pending && smp_cycle - rst_high_since == RELEASE_LAST + 2) begin
      release_pending = 1'b0;
      if (half_restart < rst_high_since + RELEASE_FIRST || half_restart > rst_high_since + RELEASE_LAST)
        fail($sformatf("divided clocks restarted %0d clk_smp edges after rst_n rose", half_restart - rst_high_since));
      else if (qtr_restart != half_restart)
        fail("srv_clk restarted on another edge than det_w_clk");
    end
  end

  always @(negedge rst_n) begin
    rst_low_since = smp_cycle;
  end

  always @(posedge rst_n) begin
    rst_high_since = smp_cycle;
    release_pending = reset_acted && !test_mode;
    half_restart = -1;
    qtr_restart = -1;
  end

  // Release edge
  always @(posedge det_w_clk) begin
    if (release_pending && half_restart < 0) begin
      half_restart = smp_cycle;
      release_time = $realtime;
    end
  end

  always @(posedge srv_clk) begin
    if (release_pending && qtr_restart < 0)
      qtr_restart = smp_cycle;
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  bit          reg_ack_last   = 1'b0;
  bit          reg_req_last   = 1'b0;
  bit          reg_ack_seen   = 1'b0;
  logic [15:0] reg_rdata_seen = '0;
  logic [15:0] reg_rdata_last = '0;
  real         ack_edge       = -1.0;
  longint      ack_rise_count = 0;
  longint      ack_fall_count = 0;
  real         srv_rise_time  = -1.0;
  int          accesses       = 0;

  always @(negedge srv_clk) begin
    reg_ack_seen = reg_ack;
    reg_rdata_seen = reg_rdata;
    if (reg_ack_seen && !reg_ack_last) begin
      ack_edge = srv_rise_time;
      ack_rise_count = srv_edges;
    end
    if (!reg_ack_seen && reg_ack_last)
      ack_fall_count = srv_edges;
  end

  // srv_clk is stopped in reset, so a sample taken before the reset acted
  // would be judged at the first edge after the release. The samples restart
  // from reg_ack where it is judged low.
  always @(posedge clk_smp) begin
    if (!rst_n && smp_cycle - rst_low_since == RESET_ACTS) begin
      reg_ack_seen = reg_ack;
      reg_ack_last = reg_ack;
    end
  end

  // reg_ack and reg_rdata change on the edge before the falling edge that sees them
  always @(posedge srv_clk) begin
    srv_rise_time = $realtime;
    if (reset_acted) begin
      if (reg_ack_seen && !reg_ack_last && !reg_req_last)
        fail("reg_ack rose without reg_req");
      if (!reg_ack_seen && reg_ack_last && reg_req_last && rst_n)
        fail("reg_ack fell while reg_req was high");
      if (reg_ack_seen && reg_ack_last && !reg_write && reg_rdata_seen != reg_rdata_last)
        fail("reg_rdata changed while reg_ack was high");
    end
    reg_ack_last = reg_ack_seen;
    reg_req_last = reg_req;
    reg_rdata_last = reg_rdata_seen;
  end

  // An access aimed at a clk_qtr edge raises reg_req in the middle of the
  // cycle three edges before it, so both synchronizer stages see it at once.
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [15:0] wdata,
                            output logic [15:0] rdata, input longint at_edge = -1);
    int     waited;
    longint edges;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    if (at_edge < 0) begin
      @(posedge clk_bus);
      async_delay(1.0 + random_below(8));
    end else begin
      @(negedge srv_clk);
      while (srv_edges < at_edge - 3)
        @(negedge srv_clk);
      if (srv_edges != at_edge - 3)
        fail($sformatf("access aimed at clk_qtr edge %0d requested after edge %0d", at_edge, srv_edges));
      async_delay(0.3);
    end
    reg_req = 1'b1;
    edges = srv_edges;
    waited = 0;
    while (!reg_ack && waited < 400) begin
      @(posedge clk_bus);
      waited++;
    end
    @(negedge srv_clk);
    async_delay(0.1);
    if (!reg_ack)
      fail($sformatf("no reg_ack for address 0x%02h", addr));
    else if (!in_reset && (ack_rise_count - edges < 3 || ack_rise_count - edges > 4))
      fail($sformatf("reg_ack rose %0d clk_qtr edges after reg_req", ack_rise_count - edges));
    if (at_edge >= 0 && ack_rise_count != at_edge)
      fail($sformatf("access aimed at clk_qtr edge %0d took place at edge %0d", at_edge, ack_rise_count));
    rdata = reg_rdata;
    async_delay(1.0 + random_below(8));
    reg_req = 1'b0;
    edges = srv_edges;
    waited = 0;
    while (reg_ack && waited < 400) begin
      @(posedge clk_bus);
      waited++;
    end
    @(negedge srv_clk);
    async_delay(0.1);
    if (reg_ack)
      fail($sformatf("reg_ack stuck after address 0x%02h", addr));
    else if (!in_reset && (ack_fall_count - edges < 3 || ack_fall_count - edges > 4))
      fail($sformatf("reg_ack fell %0d clk_qtr edges after reg_req", ack_fall_count - edges));
    accesses++;
  endtask

  task automatic reg_write_word(input logic [7:0] addr, input logic [15:0] wdata);
    logic [15:0] ignored;
    reg_access(1'b1, addr, wdata, ignored);
  endtask

  task automatic reg_read_word(input logic [7:0] addr, output logic [15:0] rdata);
    reg_access(1'b0, addr, 16'h0000, rdata);
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [15:0] expected, input string what);
    logic [15:0] value;
    reg_read_word(addr, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%02h read 0x%04h, expected 0x%04h", what, addr, value, expected));
  endtask

  // ==========================================================================
  // Write bus: two clk_bus stages
  // ==========================================================================

  logic [145:0] wbus_history [3];
  logic [31:0]  wbus_state    = 32'hC0FF_EE11;
  longint       bus_cycle     = 0;
  longint       bus_low_since = 0;
  longint       bus_release   = -100;

  // Both stages change on the rising edge, so the bench works on the falling edge
  always @(negedge clk_bus) begin
    logic [145:0] next;
    bus_cycle++;
    if (reset_acted) begin
      if (!bus_rst_n) begin
        if (bus_cycle - bus_low_since >= 1 && wbus_out != '0)
          fail("wbus_out not cleared while bus_rst_n is low");
      end else if (bus_cycle - bus_release > 5) begin
        if (wbus_out !== wbus_history[1])
          fail($sformatf("wbus_out %h, wbus_in two clk_bus cycles before %h", wbus_out[31:0], wbus_history[1][31:0]));
      end else if (bus_cycle - bus_release <= 3) begin
        if (wbus_out != '0)
          fail("wbus_out loaded before the release of bus_rst_n");
      end else if (wbus_out != '0 && wbus_out !== wbus_history[1]) begin
        fail("wbus_out neither cleared nor delayed input after bus_rst_n");
      end
    end
    for (int i = 0; i < 5; i++) begin
      wbus_state = xorshift(wbus_state);
      next[32 * i +: 32] = (i == 4) ? {14'b0, wbus_state[17:0]} : wbus_state;
    end
    wbus_history[2] = wbus_history[1];
    wbus_history[1] = wbus_history[0];
    wbus_history[0] = next;
    wbus_in = next;
  end

  always @(negedge bus_rst_n) begin
    bus_low_since = bus_cycle;
  end

  always @(posedge bus_rst_n) begin
    bus_release = bus_cycle;
  end

  // ==========================================================================
  // Sequences shared by the runs
  // ==========================================================================

  // Pulse roll-off and symbol-centre amplitude of the run, before tape_setup
  function automatic void set_signal(input real pulse_roll_off, input real level);
    roll_off = pulse_roll_off;
    signal_level = level;
  endfunction

  // +roll_off= and +amplitude= replace the run's own values
  function automatic void signal_override();
    real value;
    if ($value$plusargs("roll_off=%f", value))
      roll_off = value;
    if ($value$plusargs("amplitude=%f", value))
      signal_level = value;
  endfunction

  function automatic void tape_setup(input real start_rate, input int data_length);
    signal_override();
    build_tape(data_length);
    build_pulse();
    $display("tape: roll-off %0.2f, amplitude %0.0f counts, pulse over +-%0d symbols, BLK_LEN %0d",
             roll_off, signal_level, pulse_reach, data_length);
    rate = start_rate;
    rate_target = start_rate;
    for (int t = 0; t < TRACKS; t++) begin
      delay[t] = 0.0;
      amplitude[t] = signal_level;
    end
  endfunction

  // Integer skew in samples per track plus a fractional line across the head
  function automatic void set_skew(input int skew [TRACKS], input real intercept, input real slope);
    for (int t = 0; t < TRACKS; t++)
      delay[t] = (real'(skew[t]) + intercept + slope * real'(t)) * rate;
  endfunction

  function automatic void ramp_rate(input real target, input int cycles);
    rate_target = target;
    rate_step = (target > rate ? target - rate : rate - target) / real'(cycles);
  endfunction

  task automatic wait_blocks(input real count);
    smp_cycles($rtoi(count * real'(block_span) / rate));
  endtask

  task automatic configure();
    reg_write_word(REG_BLK_LEN, 16'(blk_len));
  endtask

  task automatic reset_pulse(input int cycles);
    async_delay(1.0 + random_below(4));
    rst_n = 1'b0;
    in_reset = 1'b1;
    checker_clear();
    smp_cycles(cycles);
    async_delay(1.0 + random_below(4));
    rst_n = 1'b1;
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    bus_rst_n = 1'b0;
    in_reset = 1'b1;
    checker_clear();
    smp_cycles(20);
    async_delay(1.0);
    bus_rst_n = 1'b1;
    rst_n = 1'b1;
    smp_cycles(14);
    in_reset = 1'b0;
    configure();
  endtask

  task automatic wait_lock(input logic [15:0] mask, input int limit_blocks);
    longint limit;
    limit = smp_cycle + longint'(limit_blocks * block_span);
    while (((srv_lock & mask) != mask || !srv_loop_lock) && smp_cycle < limit)
      @(posedge srv_clk);
    if ((srv_lock & mask) != mask || !srv_loop_lock)
      fail($sformatf("no lock: srv_lock 0x%04h of 0x%04h, loop lock %0d", srv_lock, mask, srv_loop_lock));
  endtask

  function automatic void report_tracks();
    for (int t = 0; t < TRACKS; t++)
      if (mismatches[t] != 0 || slips[t] != 0)
        $display("track %2d: %0d symbol errors, %0d slips, %0d received", t, mismatches[t], slips[t], received[t]);
  endfunction

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    int     skew [TRACKS];
    longint start_transfers;
    longint end_transfers;
    longint start_edges;
    real    per_clock;
    tape_setup(1.0, 512);
    for (int t = 0; t < TRACKS; t++)
      skew[t] = random_below(201) - 100;
    set_skew(skew, 0.25, 0.01);
    power_up();
    wait_lock(16'hFFFF, 12);
    wait_blocks(2.0);
    judge_start(16'hFFFF);

    // Samples over whole half-rate cycles
    @(posedge det_w_clk);
    start_edges = det_w_edges;
    start_transfers = transfers[0] + transfers[1] + transfers[2] + transfers[3];
    repeat (4096) @(posedge det_w_clk);
    end_transfers = transfers[0] + transfers[1] + transfers[2] + transfers[3];
    per_clock = real'(8 * (end_transfers - start_transfers)) / real'(2 * (det_w_edges - start_edges));
    $display("FIGURE samples_per_clock %0.3f", per_clock);
    if (per_clock < 15.995)
      fail($sformatf("%0.3f samples per clock, 16 required", per_clock));
    require_aligned(16'hFFFF);
  endtask

  // ==========================================================================
  // Tasks shared by the runs
  // ==========================================================================

  logic [15:0] offsets_seen [TRACKS];
  int          fits_checked = 0;

  task automatic read_offsets(output logic [15:0] values [TRACKS]);
    for (int t = 0; t < TRACKS; t++)
      reg_read_word(REG_OFFSET0 + 8'(t), values[t]);
  endtask

  task automatic wait_update(input int limit_blocks);
    longint limit;
    int     count_start;
    count_start = updates;
    limit = smp_cycle + longint'(limit_blocks * block_span);
    while (updates == count_start && smp_cycle < limit)
      @(posedge srv_clk);
    if (updates == count_start)
      fail("no srv_update");
    else
      check_fit_port();
  endtask

  // The servo port and FIT_OFFSET and FIT_SLOPE hold the same fit
  task automatic check_fit_port();
    logic [15:0] offset;
    logic [15:0] slope;
    int          count_start;
    count_start = updates;
    reg_read_word(REG_FIT_OFFSET, offset);
    reg_read_word(REG_FIT_SLOPE, slope);
    if (updates != count_start)
      return;
    fits_checked++;
    if (offset != srv_offset_last || slope != srv_slope_last)
      fail($sformatf("FIT_OFFSET 0x%04h and FIT_SLOPE 0x%04h, srv_offset 0x%04h and srv_slope 0x%04h",
                     offset, slope, srv_offset_last, srv_slope_last));
  endtask

  function automatic int phase_difference(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] difference;
    difference = a - b;
    return int'($signed(difference));
  endfunction

  // Offsets after consecutive applies move by less than the limit
  task automatic check_offset_steps(input int applies, input int limit, input string what);
    logic [15:0] earlier [TRACKS];
    logic [15:0] later  [TRACKS];
    int          step;
    read_offsets(earlier);
    repeat (applies) begin
      wait_update(3);
      read_offsets(later);
      for (int t = 0; t < TRACKS; t++) begin
        step = phase_difference(later[t], earlier[t]);
        if (step > limit || step < -limit)
          fail($sformatf("%s: track %0d offset moved by %0d in one apply", what, t, step));
        earlier[t] = later[t];
      end
    end
  endtask

  task automatic fade(input logic [15:0] mask, input real level);
    for (int t = 0; t < TRACKS; t++)
      if (mask[t])
        amplitude[t] = level;
  endtask

  // ==========================================================================
  // Run: skew
  // ==========================================================================

  task automatic run_skew();
    int skew [TRACKS];
    skew = '{-240, -1, 238, 239, -239, 100, -101, 0, 37, -38, 121, -122, 200, -201, 1, 240};
    set_signal(0.10, 56.0);
    tape_setup(1.0, 512);
    set_skew(skew, -0.23, 1.0 / 32.0);
    power_up();
    wait_lock(16'hFFFF, 16);

    // The solver takes about a quarter of the error per block at BLK_LEN 512
    wait_blocks(12.0);
    judge_start(16'hFFFF);
    latency_check = 1'b1;
    check_offset_steps(4, 16'h0100, "steady skew");
    require_aligned(16'hFFFF);
  endtask

  // ==========================================================================
  // Run: dropout
  // ==========================================================================

  task automatic run_dropout();
    int          skew [TRACKS];
    logic [15:0] value;
    logic [15:0] live;
    for (int t = 0; t < TRACKS; t++)
      skew[t] = random_below(121) - 60;
    tape_setup(1.0, 512);
    set_skew(skew, 0.15, 0.01);
    power_up();

    // One track disabled from the start
    tracks_on = 16'hFDFF;
    reg_write_word(REG_TRACK_EN, tracks_on);
    wait_lock(tracks_on, 16);
    wait_blocks(2.0);
    judge_start(tracks_on);
    latency_check = 1'b1;

    // Only tracks 0 and 1, then only 7 and 8. A faded track stays locked for
    // BLK_LEN + 1024 symbols, so the solver waits for it until its timeout.
    live = 16'h0003;
    repeat (2) begin
      latency_check = 1'b0;
      fade(~live, 1.0);
      wait_blocks(1.2);
      reg_expect(REG_DROP, ~live, "dropout flags");
      check_offset_steps(2, 16'h0800, "two active tracks");
      reg_read_word(REG_SOLVE, value);
      if (!value[0])
        fail($sformatf("slope not held with active set 0x%04h, SOLVE 0x%04h", live, value));
      fade(~live, signal_level);
      wait_blocks(3.0);
      latency_check = 1'b1;
      live = 16'h0180;
    end

    // Velocity ramps with 12 and with 15 tracks in dropout
    latency_check = 1'b0;
    live = 16'h8421;
    fade(~live, 1.0);
    ramp_rate(0.94, 5000);
    wait_blocks(9.0);
    live = 16'h0040;
    fade(~live, 1.0);
    fade(live, signal_level);
    ramp_rate(0.98, 4000);
    wait_blocks(3.5);

    // The one live track moves to another partition in mid-ramp
    fade(16'h0400, signal_level);
    wait_blocks(0.5);
    fade(16'h0040, 1.0);
    wait_blocks(4.0);
    fade(16'hFFFF, signal_level);
    wait_blocks(4.0);
    require_aligned(tracks_on);
  endtask

  // ==========================================================================
  // Run: nomark
  // ==========================================================================

  bit mark_fading = 1'b0;

  // A fade over the mark of one block of a track, at the tape's own position
  task automatic fade_mark(input int t, input int block);
    int first;
    first = block_start(block) + PREAMBLE_LEN - 24;
    while (track_position(t) < real'(first))
      @(posedge clk_smp);
    amplitude[t] = 1.0;
    if (!mark_fading)
      $display("%0.1f ns mark of track %0d faded in block %0d", $realtime, t, block);
    while (track_position(t) < real'(first + 24 + MARK_LEN + 24))
      @(posedge clk_smp);
    amplitude[t] = signal_level;
  endtask

  // Next clk_qtr edge of a periodic event at least 40 edges ahead
  function automatic longint next_edge(input longint target, input longint period);
    return target + period * ((srv_edges + 40 - target + period - 1) / period);
  endfunction

  // A W1C bit whose event recurs every block or every few blocks at one
  // clk_qtr phase. Reads
  // find the event's cycle, which is the last one in which a read still
  // returns the bit clear. A clear one cycle earlier or in that cycle must
  // leave the bit set, and one cycle later it must clear it.
  task automatic w1c_in_event_cycle(input logic [7:0] addr, input int index);
    longint      block_edges;
    longint      period;
    longint      clear_edge;
    longint      set_edge;
    longint      last_clear;
    longint      target;
    logic [15:0] mask;
    logic [15:0] value;
    logic [15:0] ignored;
    bit          found;
    bit          is_set;
    int          changes;
    bit          seen [3];
    block_edges = longint'(block_span / 4);
    set_edge = 0;
    period = 0;
    mask = 16'h0001 << index;

    // Coarse: clear the bit and read until it is set again, twice, which
    // gives the window of the event and its period in whole blocks
    for (int pass = 0; pass < 2; pass++) begin
      reg_write_word(addr, mask);
      clear_edge = ack_rise_count;
      found = 1'b0;
      while (!found && srv_edges < clear_edge + 3 * block_edges) begin
        reg_read_word(addr, value);
        if ((value & mask) != 16'h0000) begin
          found = 1'b1;
          period = ack_rise_count - set_edge;
          set_edge = ack_rise_count;
        end else begin
          clear_edge = ack_rise_count;
        end
      end
      if (!found) begin
        fail($sformatf("no event on bit %0d of register 0x%02h within three blocks", index, addr));
        return;
      end
    end
    period = block_edges * ((period + block_edges / 2) / block_edges);
    if (period == 0) begin
      fail($sformatf("events on bit %0d of register 0x%02h less than a block apart", index, addr));
      return;
    end

    // Fine: one read per period at each edge of the window, after a clear
    last_clear = -1;
    changes = 0;
    is_set = 1'b0;
    for (longint c = clear_edge; c <= set_edge; c++) begin
      target = next_edge(c, period);
      reg_access(1'b1, addr, mask, ignored, target - 24);
      reg_access(1'b0, addr, 16'h0000, value, target);
      if (c > clear_edge && ((value & mask) != 16'h0000) != is_set)
        changes++;
      is_set = (value & mask) != 16'h0000;
      if (!is_set)
        last_clear = target;
    end
    if (last_clear < 0 || changes != 1 || !is_set) begin
      fail($sformatf("event on bit %0d of register 0x%02h not at one phase of its period", index, addr));
      return;
    end

    // Clears one cycle before, in and one cycle after the event's cycle
    for (int d = -1; d <= 1; d++) begin
      target = next_edge(last_clear, period);
      reg_access(1'b1, addr, mask, ignored, target + d);
      reg_access(1'b0, addr, 16'h0000, value, target + 30);
      seen[d + 1] = (value & mask) != 16'h0000;
    end
    $display("W1C of bit %0d of register 0x%02h, event at clk_qtr phase %0d of %0d: clear before the event %0d, in its cycle %0d, after %0d",
             index, addr, last_clear % period, period, seen[0], seen[1], seen[2]);
    if (!seen[0] || seen[2])
      fail($sformatf("W1C around the event cycle: before %0d, after %0d, expected 1 and 0", seen[0], seen[2]));
    if (!seen[1])
      fail($sformatf("W1C in the cycle of an event cleared bit %0d of register 0x%02h", index, addr));
  endtask

  task automatic fade_every_mark(input int t);
    while (mark_fading)
      fade_mark(t, $rtoi(track_position(t) - real'(LEAD_LEN)) / block_span + 1);
  endtask

  // Mark symbols of one block inverted on the tape, the first of them at
  // mark symbol 2, each further one three symbols on
  task automatic corrupt_mark(input int t, input int block, input int count);
    for (int i = 0; i < count; i++)
      tx_symbol[t][block_start(block) + PREAMBLE_LEN + 2 + 3 * i] ^= 1'b1;
  endtask

  // First block that no track has begun to send
  // Ready is low in two of every three cycles on every port from just
  // before the marks of a block until after its start, so that a prime read
  // issued at the start waits behind a full read register and skid entry.
  task automatic stall_at_mark(input int block);
    real latest;
    do begin
      @(posedge clk_smp);
      latest = track_position(0);
      for (int t = 1; t < TRACKS; t++)
        if (track_position(t) < latest)
          latest = track_position(t);
    end while (latest < real'(data_first(block) - 8));
    for (int p = 0; p < 4; p++)
      stall_pattern[p] = 60;
  endtask

  function automatic int block_ahead();
    real latest;
    latest = 0.0;
    for (int t = 0; t < TRACKS; t++)
      if (track_position(t) > latest)
        latest = track_position(t);
    return ($rtoi(latest) + pulse_reach - LEAD_LEN) / block_span + 1;
  endfunction

  task automatic run_nomark();
    int          skew [TRACKS];
    int          block;
    logic [15:0] value;
    logic [15:0] silent;
    logic [15:0] missed;
    for (int t = 0; t < TRACKS; t++)
      skew[t] = random_below(61) - 30;
    skew[5] = 100;
    set_signal(0.25, 32.0);
    tape_setup(1.0, 512);
    set_skew(skew, 0.1, 0.01);

    // One track of each partition, each at another place in its partition,
    // carries no signal until the block is aligned, so it has never been
    // aligned. A faded track would still give its marks.
    silent = 16'h1248;
    fade(silent, 0.0);
    power_up();
    wait_lock(~silent, 16);
    wait_blocks(2.0);
    judge_start(~silent);
    reg_read_word(REG_NOMARK, value);
    if ((value & silent) != silent)
      fail($sformatf("NOMARK 0x%04h after starts without any mark of tracks 0x%04h", value, silent));
    reg_write_word(REG_NOMARK, value);

    // Mark of track 5 lost in two blocks
    for (int i = 0; i < 2; i++) begin
      block = $rtoi(track_position(5) - real'(LEAD_LEN)) / block_span + 1;
      fade_mark(5, block);
      wait_blocks(0.8);
      reg_read_word(REG_NOMARK, value);
      if (!value[5])
        fail($sformatf("NOMARK bit 5 not set after the mark of block %0d was lost", block));
      reg_write_word(REG_NOMARK, 16'h0020);
    end

    // The silent tracks come up and join the alignment at their first marks
    fade(silent, signal_level);
    block = block_ahead();
    stall_at_mark(block);
    stall_at_mark(block + 1);
    wait_blocks(2.5);
    judge_start(16'hFFFF);
    wait_blocks(2.0);
    require_aligned(16'hFFFF);

    // Marks with SYNC_TOL symbols wrong on every track are found, and marks
    // with one more are not
    missed = 16'h1842;
    reg_write_word(REG_NOMARK, 16'hFFFF);
    block = block_ahead();
    for (int t = 0; t < TRACKS; t++) begin
      corrupt_mark(t, block, 2);
      corrupt_mark(t, block + 1, missed[t] ? 3 : 2);
    end
    wait_blocks(real'(block + 2) - (track_position(5) - real'(LEAD_LEN)) / real'(block_span));
    reg_read_word(REG_NOMARK, value);
    if (value != missed)
      fail($sformatf("NOMARK 0x%04h after marks with 2 symbols wrong, then 3 on tracks 0x%04h", value, missed));
    reg_write_word(REG_NOMARK, 16'hFFFF);

    // Lock falls BLK_LEN + 1024 symbols after the last mark and returns
    // with the next one
    fade(silent, 0.0);
    wait_blocks(3.0);
    reg_read_word(REG_LOCK, value);
    if ((value & silent) != 16'h0000 || (srv_lock_seen & silent) != 16'h0000)
      fail($sformatf("LOCK 0x%04h, srv_lock 0x%04h after three blocks without the marks of 0x%04h",
                     value, srv_lock_seen, silent));
    fade(silent, signal_level);
    wait_blocks(2.0);
    reg_expect(REG_LOCK, 16'hFFFF, "lock after the silent tracks returned");
    require_aligned(16'hFFFF);

    // The mark of track 5 lost in every block: a clear against the no-mark event
    mark_fading = 1'b1;
    fork
      fade_every_mark(5);
    join_none
    wait_blocks(2.0);
    w1c_in_event_cycle(REG_NOMARK, 5);
    mark_fading = 1'b0;
  endtask

  // ==========================================================================
  // Run: latency
  // ==========================================================================

  task automatic run_latency();
    int          skew [TRACKS];
    logic [15:0] value;
    logic [15:0] last [TRACKS];
    real         access_edge;
    int          t;
    bit          known [TRACKS];
    for (int i = 0; i < TRACKS; i++)
      skew[i] = random_below(301) - 150;
    tape_setup(1.0, 512);
    set_skew(skew, 0.4, -0.015);
    power_up();
    wait_lock(16'hFFFF, 16);
    ramp_rate(0.95, 3000);
    wait_blocks(6.0);
    judge_start(16'hFFFF);
    latency_check = 1'b1;

    // Offsets in effect change exactly with srv_update
    for (int i = 0; i < TRACKS; i++)
      known[i] = 1'b0;
    t = 0;
    repeat (6 * block_span / 40) begin
      reg_read_word(REG_OFFSET0 + 8'(t), value);
      access_edge = ack_edge;
      if (known[t] && value != last[t] && (update_edge < 0.0 || access_edge < update_edge - 1.0))
        fail($sformatf("OFFSET%0d changed %0.1f ns before srv_update", t, update_edge - access_edge));
      if (known[t] && value == last[t] && update_edge >= 0.0 && same_time(access_edge, update_edge)
          && srv_offset_seen != 16'h0000)
        $display("OFFSET%0d unchanged at the srv_update edge", t);
      last[t] = value;
      known[t] = 1'b1;
      t = (t + 1) % TRACKS;
    end
    $display("FIGURE solve_latency_qtr %0.1f", latency_worst);
    require_aligned(16'hFFFF);
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  localparam int MAPPED = 27;

  function automatic logic [7:0] mapped_address(input int i);
    if (i < 11)
      return 8'(i);
    if (i < 20)
      return 8'h10 + 8'(i - 11);
    return REG_OFFSET0 + 8'(i - 20);
  endfunction

  function automatic logic [15:0] read_back(input logic [7:0] addr, input logic [15:0] written);
    logic [15:0] value;
    value = written & write_mask(addr);
    if (addr == REG_BLK_LEN && value < 16'h0200)
      value = 16'h0200;
    return value;
  endfunction

  task automatic run_registers();
    longint      released;
    logic [15:0] value;
    logic [15:0] pattern;
    logic [7:0]  addr;
    logic [7:0]  unmapped [8];
    logic [15:0] held [MAPPED];
    tape_setup(1.0, 512);
    fade(16'hFFFF, 0.0);

    // Request raised in reset and served after it
    rst_n = 1'b0;
    bus_rst_n = 1'b0;
    in_reset = 1'b1;
    smp_cycles(6);
    async_delay(1.0);
    reg_write = 1'b0;
    reg_addr = REG_ID;
    reg_req = 1'b1;
    smp_cycles(14);
    async_delay(1.0);
    bus_rst_n = 1'b1;
    rst_n = 1'b1;
    released = smp_cycle;
    while (!reg_ack && smp_cycle - released < 60)
      @(posedge clk_smp);
    if (!reg_ack)
      fail("request held through the reset was not served");
    else if (reg_rdata != 16'h4D54)
      fail($sformatf("ID read 0x%04h in the first access after reset", reg_rdata));
    reg_req = 1'b0;
    while (reg_ack)
      @(posedge clk_bus);
    served_after_release("request held through the reset");
    in_reset = 1'b0;

    // Reset values; DROP follows the envelope and is judged below
    for (int i = 0; i < MAPPED; i++) begin
      addr = mapped_address(i);
      if (addr != REG_DROP)
        reg_expect(addr, reset_value(addr), "reset value");
    end
    reg_expect(REG_DROP, 16'hFFFF, "no signal");

    // Read-write registers
    for (int i = 0; i < 11; i++) begin
      addr = mapped_address(i);
      if (write_mask(addr) != 16'h0000) begin
        foreach (pattern_list[j]) begin
          pattern = pattern_list[j];
          reg_write_word(addr, pattern);
          reg_expect(addr, read_back(addr, pattern), "read-write");
        end
        reg_write_word(addr, reset_value(addr));
        reg_expect(addr, reset_value(addr), "restored");
      end
    end

    // A distinct value in every read-write register, then every register read
    // back, so that a write that also lands in another register shows
    for (int i = 0; i < MAPPED; i++)
      reg_read_word(mapped_address(i), held[i]);
    for (int i = 1; i < 11; i++)
      reg_write_word(mapped_address(i), distinct_list[i]);
    for (int i = 0; i < MAPPED; i++) begin
      addr = mapped_address(i);
      reg_expect(addr, write_mask(addr) != 16'h0000 ? read_back(addr, distinct_list[i]) : held[i], "distinct values");
    end
    for (int i = 1; i < 11; i++)
      reg_write_word(mapped_address(i), reset_value(mapped_address(i)));
    for (int i = 0; i < MAPPED; i++) begin
      addr = mapped_address(i);
      reg_expect(addr, write_mask(addr) != 16'h0000 ? reset_value(addr) : held[i], "reset values written back");
    end

    // Read-only and clear-on-one registers ignore a write of zero
    for (int i = 0; i < MAPPED; i++) begin
      addr = mapped_address(i);
      if (write_mask(addr) == 16'h0000) begin
        reg_read_word(addr, value);
        reg_write_word(addr, is_w1c(addr) ? 16'h0000 : ~value);
        reg_expect(addr, value, "read-only");
      end
    end

    // Unmapped addresses
    unmapped = '{8'h0B, 8'h0F, 8'h19, 8'h1F, 8'h30, 8'h7F, 8'h80, 8'hFF};
    foreach (unmapped[i]) begin
      reg_write_word(unmapped[i], 16'hFFFF);
      reg_expect(unmapped[i], 16'h0000, "unmapped");
    end

    // Overflow events from a stall of port 0 against write-one-to-clear
    fade(16'hFFFF, signal_level);
    configure();
    wait_lock(16'hFFFF, 16);
    reg_expect(REG_DROP, 16'h0000, "full signal");
    reg_expect(REG_LOCK, 16'hFFFF, "all tracks locked");
    stall_hold[0] = 1'b1;
    wait_blocks(3.0);
    reg_read_word(REG_OVF, value);
    if (value[3:0] != 4'hF)
      fail($sformatf("OVF 0x%04h after a long stall of port 0", value));
    reg_write_word(REG_OVF, 16'h0000);
    reg_expect(REG_OVF, value, "write of zero to OVF");
    reg_write_word(REG_OVF, 16'h0001);
    reg_read_word(REG_OVF, pattern);
    if (pattern[0] || pattern[3:1] != 3'b111)
      fail($sformatf("OVF 0x%04h after clearing bit 0 of 0x%04h", pattern, value));

    // Clears while the events go on: each new event must set its bit again
    repeat (20) begin
      reg_write_word(REG_OVF, 16'h000F);
      smp_cycles(random_below(60));
    end
    wait_blocks(3.0);
    reg_read_word(REG_OVF, value);
    if (value[3:0] != 4'hF)
      fail($sformatf("OVF 0x%04h, an overflow event after the clears was lost", value));
    stall_hold[0] = 1'b0;
    reg_write_word(REG_OVF, 16'hFFFF);
    wait_blocks(3.0);
    reg_expect(REG_OVF, 16'h0000, "overflow over");
  endtask

  logic [15:0] pattern_list [4] = '{16'hFFFF, 16'h0000, 16'h5A5A, 16'hA5A5};
  logic [15:0] distinct_list [11] = '{16'h0000, 16'h0002, 16'h5AC3, 16'h0037, 16'h0049, 16'h0051,
                                      16'h0005, 16'h1234, 16'h0765, 16'h0987, 16'h2468};

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  // A request raised before the release is served as a new request, with its
  // access on the third clk_qtr edge after the release edge
  task automatic served_after_release(input string what);
    int edges;
    edges = $rtoi((ack_edge - release_time) / smp_period + 0.5);
    if (release_time < 0.0 || edges != 12)
      fail($sformatf("%s: access %0d clk_smp edges after the release, 12 expected", what, edges));
  endtask

  // Move to a given clk_smp cycle of the clk_qtr period, phase 0 at its rising target
  task automatic to_divider_phase(input int phase);
    @(posedge srv_clk);
    smp_cycles(phase);
    async_delay(0.3 + 0.1 * random_below(40));
  endtask

  task automatic run_resets();
    longint      released;
    int          skew [TRACKS];
    logic [15:0] value;
    for (int t = 0; t < TRACKS; t++)
      skew[t] = random_below(121) - 60;
    tape_setup(1.0, 512);
    set_skew(skew, 0.15, 0.02);
    power_up();
    wait_lock(16'hFFFF, 16);
    wait_blocks(1.0);
    judge_start(16'hFFFF);

    // Write-bus reset alone: detector traffic goes on untouched
    smp_cycles(random_below(50));
    bus_rst_n = 1'b0;
    async_delay(30.0 + 0.1 * random_below(30));
    bus_rst_n = 1'b1;
    reg_expect(REG_ID, 16'h4D54, "first access after bus_rst_n");
    wait_blocks(1.0);

    // rst_n alone in mid-traffic; a request raised as it ends
    reg_write_word(REG_KP, 16'h0033);
    smp_cycles(random_below(50));
    reset_pulse(16);
    reg_expect(REG_KP, reset_value(REG_KP), "KP after rst_n");
    served_after_release("request raised as rst_n rose");
    in_reset = 1'b0;

    // Minimum length in every divider phase, alone and with bus_rst_n. In the
    // last two phases bus_rst_n ends at its own minimum inside rst_n.
    for (int phase = 0; phase < 8; phase++) begin
      to_divider_phase(phase % 4);
      if (phase >= 4)
        bus_rst_n = 1'b0;
      reg_write = 1'b1;
      reg_addr = REG_KI;
      reg_wdata = 16'(phase + 1);
      reg_req = 1'b1;
      rst_n = 1'b0;
      in_reset = 1'b1;
      checker_clear();
      if (phase >= 6)
        fork
          begin
            async_delay(30.0 + 0.1 * random_below(30));
            bus_rst_n = 1'b1;
          end
        join_none
      smp_cycles(16 + phase / 2);
      async_delay(0.1 * random_below(50));
      bus_rst_n = 1'b1;
      rst_n = 1'b1;
      released = smp_cycle;
      while (!reg_ack && smp_cycle - released < 60)
        @(posedge clk_smp);
      if (!reg_ack)
        fail($sformatf("request held through the reset in phase %0d not served", phase));
      reg_req = 1'b0;
      while (reg_ack)
        @(posedge clk_bus);
      served_after_release($sformatf("request held through the reset in phase %0d", phase));
      reg_expect(REG_KI, 16'(phase + 1), "write held through the reset");
      in_reset = 1'b0;
    end

    // A short stretch of test mode, with rst_n held high. The logic runs on
    // clk_smp throughout, so a reset brings it back.
    in_reset = 1'b1;
    checker_clear();
    divided = 1'b0;
    async_delay(1.0);
    test_mode = 1'b1;
    smp_cycles(4);
    test_clocks = 1'b1;
    smp_cycles(32);
    test_clocks = 1'b0;
    if (copies < 60)
      fail($sformatf("test mode: %0d clk_smp half periods looked at", copies));
    test_mode = 1'b0;
    smp_cycles(4);
    reset_pulse(16);
    smp_cycles(8);
    divided = 1'b1;
    in_reset = 1'b0;

    // Traffic again after the last reset
    reg_write_word(REG_KI, reset_value(REG_KI));
    configure();
    wait_lock(16'hFFFF, 16);
    wait_blocks(2.0);
    judge_start(16'hFFFF);
    wait_blocks(2.0);
    require_aligned(16'hFFFF);
  endtask

  // ==========================================================================
  // Run: stall
  // ==========================================================================

  task automatic run_stall();
    int          skew [TRACKS];
    logic [15:0] value;
    skew = '{-240, -200, -150, -101, -60, -31, -1, 0, 1, 32, 61, 100, 151, 199, 239, 240};
    tape_setup(1.0, 512);
    set_skew(skew, 0.2, 0.0);
    power_up();
    wait_lock(16'hFFFF, 16);
    wait_blocks(2.0);
    judge_start(16'hFFFF);

    // The budget of 9 cycles on every port, scattered
    for (int p = 0; p < 4; p++) begin
      stall_gap[p] = 30;
      stall_left[p] = 9;
    end
    wait_blocks(3.0);
    reg_expect(REG_OVF, 16'h0000, "stall budget spent");

    // Two cycles more on port 0 overflow its earliest track
    judge_pause(16'h000F);
    stall_left[0] = 2;
    wait_blocks(1.0);
    reg_read_word(REG_OVF, value);
    if (!value[0] || value[15:4] != 12'h000)
      fail($sformatf("OVF 0x%04h after 11 stall cycles on port 0", value));
    reg_write_word(REG_OVF, value);

    // The backlog drains only below the top rate, and track 0 then realigns
    ramp_rate(0.97, 2000);
    wait_blocks(4.0);
    judge_resume(16'h000F);
    wait_blocks(2.0);
    require_aligned(16'hFFFF);
  endtask

  // ==========================================================================
  // Run: rate_low
  // ==========================================================================

  task automatic run_rate_low();
    int          skew [TRACKS];
    logic [15:0] value;
    longint      start_transfers;
    longint      start_edges;
    real         per_clock;
    for (int t = 0; t < TRACKS; t++)
      skew[t] = random_below(401) - 200;
    tape_setup(1.0, 512);
    set_skew(skew, 0.3, -0.01);
    power_up();
    wait_lock(16'hFFFF, 16);
    wait_blocks(2.0);
    judge_start(16'hFFFF);

    // Ramp to the bottom of the range and hold
    ramp_rate(0.90, 10000);
    wait_blocks(18.0);
    @(posedge det_w_clk);
    start_edges = det_w_edges;
    start_transfers = transfers[0] + transfers[1] + transfers[2] + transfers[3];
    wait_blocks(3.0);
    per_clock = real'(8 * (transfers[0] + transfers[1] + transfers[2] + transfers[3] - start_transfers))
              / real'(2 * (det_w_edges - start_edges));
    $display("rate 0.90: %0.3f samples per clock", per_clock);
    if (per_clock < 14.3 || per_clock > 14.5)
      fail($sformatf("%0.3f samples per clock at rate 0.90, 14.4 expected", per_clock));
    reg_expect(REG_STUFF_OVF, 16'h0000, "rate 0.90");

    // Isolated one-cycle stalls on port 3 drain between them
    stall_gap[3] = 20;
    stall_left[3] = 100;
    while (stall_left[3] > 0)
      @(posedge clk_smp);
    wait_blocks(1.0);
    reg_read_word(REG_OVF, value);
    $display("100 isolated stalls on port 3 at rate 0.90: OVF 0x%04h, words %0d on port 0 and %0d on port 3",
             value, transfers[0], transfers[3]);
    if (value != 16'h0000)
      fail($sformatf("OVF 0x%04h after isolated stalls on port 3 at rate 0.90", value));
    if (transfers[3] < transfers[0] - 1 || transfers[3] > transfers[0] + 1)
      fail($sformatf("port 3 moved %0d words, port 0 %0d", transfers[3], transfers[0]));
    require_aligned(16'hFFFF);
  endtask

  // ==========================================================================
  // Run: offset_limit
  // ==========================================================================

  // Common tape step, applied to every track at once
  function automatic void shift_tape(input real samples);
    for (int t = 0; t < TRACKS; t++)
      delay[t] += samples * rate;
  endfunction

  task automatic run_offset_limit();
    int          skew [TRACKS];
    int          lost [TRACKS];
    logic [15:0] value;
    int          block;
    for (int t = 0; t < TRACKS; t++)
      skew[t] = random_below(121) - 60;
    tape_setup(1.0, 2048);
    set_skew(skew, -0.23, 1.0 / 32.0);
    power_up();
    reg_write_word(REG_OFF_CLAMP, 16'h0E66);
    reg_expect(REG_OFF_CLAMP, 16'h0E66, "OFF_CLAMP above 0x0BFF");
    wait_lock(16'hFFFF, 6);
    wait_blocks(2.0);
    judge_start(16'hFFFF);
    latency_check = 1'b1;

    // Eight backward common steps of 0.3 sample, four per block, 2.4 samples
    // in all. Every track crosses a sample boundary once or twice per block
    // and drops as many preamble symbols at the block end.
    for (int i = 0; i < 8; i++) begin
      if (i % 4 == 0)
        wait_update(2);
      smp_cycles(block_span / 6);
      for (int t = 0; t < TRACKS; t++)
        mask_near(t, 4, 80);
      shift_tape(-0.3);
    end
    wait_blocks(1.0);
    reg_expect(REG_STUFF_OVF, 16'h0000, "backward steps at the top rate");

    // Offset steps at a small clamp with the largest common step near the apply
    reg_write_word(REG_OFF_CLAMP, 16'h0200);
    for (int i = 0; i < 4; i++) begin
      for (int t = 0; t < TRACKS; t++)
        delay[t] += (i % 2 == 0 ? 0.25 : -0.25) * (real'(t) - 7.5) / 7.5 * rate;
      block = block_end_count;
      while (block_end_count == block)
        @(posedge clk_smp);
      smp_cycles(60 + 10 * i);
      for (int t = 0; t < TRACKS; t++)
        mask_near(t, 4, 80);
      shift_tape(i % 2 == 0 ? -0.3 : 0.3);
      wait_blocks(0.5);
    end
    wait_blocks(2.0);
    reg_expect(REG_STUFF_OVF, 16'h0000, "clamped offset steps");

    // Eleven backward steps of 0.3 sample within one block, each followed by
    // the loop. No skip restores the slack at this rate, so every track stuffs
    // at least three times and the third finds no slack.
    judge_pause(16'hFFFF);
    wait_update(2);
    smp_cycles(50);
    for (int t = 0; t < TRACKS; t++)
      lost[t] = slip_sum[t];
    for (int i = 0; i < 11; i++) begin
      for (int t = 0; t < TRACKS; t++)
        mask_near(t, 4, 160);
      shift_tape(-0.3);
      smp_cycles(120);
    end
    smp_cycles(300);
    reg_read_word(REG_STUFF_OVF, value);
    $display("stuff burst at rate 1.00: STUFF_OVF 0x%04h", value);
    if (value != 16'hFFFF)
      fail($sformatf("STUFF_OVF 0x%04h after three stuffs in one block", value));
    reg_write_word(REG_STUFF_OVF, 16'hFFFF);

    // Realigned at the next marks, each track one or two symbols short
    wait_blocks(2.0);
    judge_resume(16'hFFFF);
    wait_blocks(2.0);
    reg_expect(REG_STUFF_OVF, 16'h0000, "after the stuff burst");
    for (int t = 0; t < TRACKS; t++) begin
      lost[t] = slip_sum[t] - lost[t];
      if (lost[t] < 1 || lost[t] > 2)
        fail($sformatf("track %0d lost %0d symbols in the stuff burst, 1 or 2 expected", t, lost[t]));
    end
    $display("symbols lost in the stuff burst: %p", lost);
  endtask

  // ==========================================================================
  // Run: whole_skew
  // ==========================================================================

  localparam int CLAMP_MAX = 'h0BFF;

  // Offset of one track after the next srv_update
  task automatic offset_step(input int t, output int step);
    logic [15:0] earlier;
    logic [15:0] later;
    reg_read_word(REG_OFFSET0 + 8'(t), earlier);
    wait_update(2);
    reg_read_word(REG_OFFSET0 + 8'(t), later);
    step = phase_difference(later, earlier);
  endtask

  task automatic run_whole_skew();
    int          skew [TRACKS];
    int          step;
    int          largest;
    logic [15:0] value;
    for (int t = 0; t < TRACKS; t++)
      skew[t] = random_below(481) - 240;
    tape_setup(1.0, 512);
    set_skew(skew, 0.0, 0.0);
    power_up();
    wait_lock(16'hFFFF, 16);
    wait_blocks(2.0);

    // Every track samples its symbol centres, where mu = 0 returns the
    // sample and the sample is the symbol level within the ADC rounding
    judge_start(16'hFFFF);
    centre_judged = 1'b1;
    wait_blocks(3.0);
    centre_judged = 1'b0;
    check_centre_error(16'hFFFF, 0.04);
    require_aligned(16'hFFFF);

    // Tracks 0 to 2 alone fit a slope, whose step at the far tracks exceeds
    // the clamp, which acts as 0x0BFF for OFF_CLAMP 0x0FFF. The lanes of the
    // disabled tracks are judged once the words in flight have left.
    reg_write_word(REG_SLOPE_THR, 16'h0001);
    reg_write_word(REG_OFF_CLAMP, 16'h0FFF);
    judge_pause(16'hFFF8);
    reg_write_word(REG_TRACK_EN, 16'h0007);
    smp_cycles(64);
    tracks_on = 16'h0007;
    wait_blocks(1.2);
    reg_expect(REG_DROP, 16'hFFF8, "tracks 0 to 2 alone");
    mask_near(2, 4, 80);
    delay[2] += 0.3 * rate;
    largest = 0;
    repeat (3) begin
      offset_step(15, step);
      if (step > CLAMP_MAX || step < -CLAMP_MAX)
        fail($sformatf("track 15 offset moved by %0d, the clamp is 0x0BFF", step));
      if ((step < 0 ? -step : step) > largest)
        largest = step < 0 ? -step : step;
    end
    reg_read_word(REG_SOLVE, value);
    if (value[0])
      fail($sformatf("slope held with tracks 0 to 2 at SLOPE_THR 1, SOLVE 0x%04h", value));
    $display("largest offset step of track 15 with tracks 0 to 2 fitted: 0x%04h", largest);
    if (largest != CLAMP_MAX)
      fail($sformatf("track 15 offset steps up to 0x%04h, one of 0x0BFF expected at the clamp", largest));
  endtask

  // ==========================================================================
  // Run: late_start
  // ==========================================================================

  task automatic wait_track(input int t, input int position);
    while (track_position(t) < real'(position))
      @(posedge clk_smp);
  endtask

  task automatic run_late_start();
    int          skew [TRACKS];
    int          block;
    int          first;
    logic [15:0] late;
    logic [15:0] value;
    for (int t = 0; t < TRACKS; t++)
      skew[t] = random_below(41) - 20;
    skew[15] = 30;
    skew[2] = 38;
    skew[5] = 40;
    skew[12] = 42;
    late = 16'h1024;
    set_signal(0.25, 56.5);
    tape_setup(1.0, 1024);
    set_skew(skew, 0.0, 0.0);
    power_up();
    wait_lock(16'hFFFF, 16);
    wait_blocks(2.0);
    judge_start(16'hFFFF);

    // Every track samples its symbol centres. Symbol levels of 56 and 57
    // counts leave timing errors of one count at most, with zero mean, so
    // every block error lies within two counts of zero. The slope then
    // rounds to zero and the intercept to two counts at most, 4.8 offset
    // units per apply. Reading the sixteen offsets takes about a block, so
    // one step can span two applies.
    check_offset_steps(3, 10, "symbol centres");

    // Tracks 2, 5 and 12 lose their lock and return 8, 10 and 12 samples
    // behind track 15, the latest locked track. Their first marks are then
    // checked one clk_half cycle before the start, in its cycle and one
    // cycle after it, and only the last of them misses the start.
    fade(late, 0.0);
    wait_blocks(3.0);
    reg_read_word(REG_LOCK, value);
    if ((value & late) != 16'h0000)
      fail($sformatf("LOCK 0x%04h after three blocks without the marks of 0x%04h", value, late));
    block = block_ahead();
    wait_track(15, data_first(block) + 100);
    fade(late, signal_level);
    reg_write_word(REG_NOMARK, 16'hFFFF);
    wait_track(15, data_first(block + 1) + 100);
    reg_read_word(REG_NOMARK, value);
    if (value != 16'h1000)
      fail($sformatf("NOMARK 0x%04h after marks checked before, in and after the cycle of the start, 0x1000 expected",
                     value));
    reg_expect(REG_LOCK, 16'hFFFF, "lock after the late marks");
    wait_blocks(1.0);

    // Port 2 falls 90 words behind for good. Track 10 steps 4 samples ahead
    // in content, and four common steps of -0.3 sample make every track drop
    // one or two preamble symbols at the block end. The next start moves
    // track 10 back while its reads still lie about 100 symbols before its
    // drop, and its symbols from 140 before the next mark must be aligned.
    stall_hold[2] = 1'b1;
    repeat (90) @(posedge det_e_clk);
    stall_hold[2] = 1'b0;
    block = block_ahead();
    first = data_first(block);
    wait_track(12, first + 40);

    // track 10 ahead until that start
    for (int n = $rtoi(track_position(10)) - 8; n < data_first(block + 1) - 140; n++)
      masked[10][n] = 1'b1;
    delay[10] -= 4.0 * rate;

    for (int i = 0; i < 4; i++) begin
      wait_track(12, first + 100 + 150 * i);
      for (int t = 0; t < TRACKS; t++)
        mask_near(t, 4, 80);
      shift_tape(-0.3);
    end
    wait_blocks(3.0);
    reg_expect(REG_STUFF_OVF, 16'h0000, "four backward steps");
    require_aligned(16'hFFFF);
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", smp_period))
      smp_period = 5.5556;
    if (!$value$plusargs("first_words=%d", first_words))
      first_words = 1'b1;
    bench_random = xorshift(32'h2545_F491 ^ seed);
    for (int p = 0; p < 4; p++) begin
      port_valid_last[p] = 1'b0;
      port_ready_last[p] = 1'b0;
      port_data_last[p] = '0;
      transfers[p] = 0;
      stall_hold[p] = 1'b0;
      stall_left[p] = 0;
      stall_pattern[p] = 0;
      stall_gap[p] = 0;
      stall_since[p] = 0;
    end
    for (int t = 0; t < TRACKS; t++) begin
      centre_squares[t] = '{0.0, 0.0};
      centre_count[t] = '{0, 0};
      mismatches[t] = 0;
      slips[t] = 0;
      slip_sum[t] = 0;
      delay[t] = 0.0;
      amplitude[t] = signal_level;
    end
    for (int i = 0; i < 3; i++)
      wbus_history[i] = '0;
    for (int b = 0; b < BLOCKS; b++)
      block_end_time[b] = 0.0;
    checker_clear();
    $display("run %s, seed %0d, clk_smp period %0.4f ns", test_name, seed, smp_period);
    fork
      run_smp_clock();
      run_bus_clock();
    join_none

    // Both resets fall after the release flip-flops have taken a high div_run,
    // so that every clear sees an edge
    smp_cycles(RESET_START);
    async_delay(1.0);
    rst_n = 1'b0;
    bus_rst_n = 1'b0;

    case (test_name)
      "workload":     run_workload();
      "skew":         run_skew();
      "dropout":      run_dropout();
      "nomark":       run_nomark();
      "latency":      run_latency();
      "registers":    run_registers();
      "resets":       run_resets();
      "stall":        run_stall();
      "rate_low":     run_rate_low();
      "offset_limit": run_offset_limit();
      "whole_skew":   run_whole_skew();
      "late_start":   run_late_start();
      default:    fail($sformatf("unknown run %s", test_name));
    endcase

    report_tracks();
    finish_bench();
  end

endmodule
