// ============================================================================
// dsk_tb.sv
// Deskew, lane alignment and loop lock at the ports
// ============================================================================

module dsk_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mtr_tape_pkg::*;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk_smp     = 1'b0;
  logic         clk_bus     = 1'b0;
  logic         rst_n       = 1'b1;
  logic         bus_rst_n   = 1'b1;
  logic [63:0]  smp_w_data  = '0;
  logic [63:0]  smp_e_data  = '0;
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
  logic         reg_req     = 1'b0;
  logic         reg_write   = 1'b0;
  logic [7:0]   reg_addr    = '0;
  logic [15:0]  reg_wdata   = '0;
  logic         reg_ack;
  logic [15:0]  reg_rdata;
  logic [145:0] wbus_out;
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
    .wbus_in       ('0),
    .wbus_out      (wbus_out),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  localparam int TAPE_LEN = 24576;
  localparam int BLOCK_MAX = 32;

  string  test_name   = "earlymiss";
  int     seed        = 1;
  real    smp_period  = 5.5556;
  longint smp_cycle   = 0;
  longint cycle_limit = 0;
  int     errors      = 0;
  logic [31:0] bench_random = 32'h2545_F491;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 50)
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
  // Clocks and watchdog
  // ==========================================================================

  // A clock event can be lost in the simulator when a delay ends on its time
  // step, so clk_smp edges stay on even picoseconds, clk_bus edges on 1
  // modulo 4 and the other delays of the bench on 3 modulo 4.
  task automatic run_smp_clock();
    real half_period;
    half_period = 0.002 * real'($rtoi(smp_period * 250.0 + 0.5));
    forever begin
      #(half_period);
      clk_smp = 1'b1;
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

  always @(posedge clk_smp) begin
    if (cycle_limit > 0 && smp_cycle > cycle_limit) begin
      fail($sformatf("watchdog after %0d clk_smp cycles in run %s", smp_cycle, test_name));
      finish_bench();
    end
  end

  task automatic smp_cycles(input int count);
    repeat (count) @(posedge clk_smp);
    #1.001;
  endtask

  // ==========================================================================
  // Tape
  // ==========================================================================

  bit          tx_symbol [TRACKS][TAPE_LEN];
  bit          masked    [TRACKS][TAPE_LEN];
  logic [31:0] block_key [TRACKS][BLOCK_MAX];
  real         pulse     [PULSE_POINTS];
  real         delay     [TRACKS];
  real         amplitude [TRACKS];
  real         tape_phase   = 260.0;
  real         rate         = 1.0;
  real         rate_target  = 1.0;
  real         rate_step    = 0.0;
  real         signal_level = 56.0;
  int          pulse_reach  = 9;     // roll-off 0.25 at 56 counts
  int          blk_len      = 512;
  int          block_span   = PREAMBLE_LEN + MARK_LEN + 512;
  logic [31:0] noise_state  = 32'h1234_5678;

  function automatic int block_start(input int block);
    return LEAD_LEN + block * block_span;
  endfunction

  function automatic int data_first(input int block);
    return block_start(block) + PREAMBLE_LEN + MARK_LEN;
  endfunction

  function automatic bit is_data(input int n);
    return n >= LEAD_LEN && n < TAPE_LEN && (n - LEAD_LEN) % block_span >= PREAMBLE_LEN + MARK_LEN;
  endfunction

  function automatic bit is_mark(input int n);
    return n >= LEAD_LEN && n < TAPE_LEN && (n - LEAD_LEN) % block_span >= PREAMBLE_LEN
           && (n - LEAD_LEN) % block_span < PREAMBLE_LEN + MARK_LEN;
  endfunction

  function automatic logic [31:0] data_key(input int t, input int first);
    logic [31:0] key;
    for (int i = 0; i < 32; i++)
      key[31 - i] = tx_symbol[t][first + i];
    return key;
  endfunction

  // Data in runs of RUN_MIN to RUN_MAX symbols. A last run cut to one
  // symbol takes the level before it. The first 32 data symbols name the
  // block and differ between blocks.
  function automatic void fill_data(input int t, input int first, inout logic [31:0] state);
    int last;
    int length;
    bit level;
    state = xorshift(state);
    level = state[7];
    last = first + blk_len;
    if (last > TAPE_LEN)
      last = TAPE_LEN;
    for (int n = first; n < last; n += length) begin
      state = xorshift(state);
      length = RUN_MIN + int'(state[30:8] % (RUN_MAX - RUN_MIN + 1));
      for (int i = n; i < n + length && i < last; i++)
        tx_symbol[t][i] = (i == last - 1 && i == n) ? ~level : level;
      level = ~level;
    end
  endfunction

  function automatic void build_tape(input int data_length);
    logic [31:0] state;
    int          offset;
    bit          unique_key;
    blk_len = data_length;
    block_span = PREAMBLE_LEN + MARK_LEN + data_length;
    for (int t = 0; t < TRACKS; t++) begin
      state = 32'h6A09_E667 ^ (32'h9E37_79B9 * (t + 1)) ^ seed;
      for (int n = 0; n < TAPE_LEN; n++) begin
        masked[t][n] = 1'b0;
        offset = (n - LEAD_LEN) % block_span;
        if (n < LEAD_LEN || offset < PREAMBLE_LEN)
          tx_symbol[t][n] = (n % 4) < 2;
        else if (offset < PREAMBLE_LEN + MARK_LEN)
          tx_symbol[t][n] = SYNC_MARK[31 - (offset - PREAMBLE_LEN)];
      end
      for (int block = 0; data_first(block) < TAPE_LEN; block++) begin
        do begin
          fill_data(t, data_first(block), state);
          unique_key = 1'b1;
          if (block < BLOCK_MAX && data_first(block) + 32 <= TAPE_LEN) begin
            block_key[t][block] = data_key(t, data_first(block));
            for (int b = 0; b < block; b++)
              if (block_key[t][b] == block_key[t][block])
                unique_key = 1'b0;
          end
        end while (!unique_key);
      end
    end
  endfunction

  function automatic void build_pulse();
    int centre;
    centre = PULSE_REACH_MAX * PULSE_STEPS;
    for (int i = 0; i < PULSE_POINTS; i++)
      pulse[i] = raised_cosine(real'(i - centre) / real'(PULSE_STEPS), 0.25);
  endfunction

  function automatic real track_position(input int t);
    return tape_phase - delay[t];
  endfunction

  function automatic logic [7:0] track_sample(input int t);
    real position;
    real sum;
    int  first;
    int  index;
    int  level;
    position = track_position(t);
    first = $rtoi($floor(position)) - pulse_reach + 1;
    sum = 0.0;
    for (int n = first; n < first + 2 * pulse_reach; n++) begin
      index = $rtoi((position - real'(n)) * PULSE_STEPS + PULSE_REACH_MAX * PULSE_STEPS + 0.5);
      if (n >= 0 && n < TAPE_LEN && index >= 0 && index < PULSE_POINTS)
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

  function automatic void mask_near(input int t, input int behind, input int ahead);
    int centre;
    centre = $rtoi($floor(track_position(t)));
    for (int n = centre - behind; n <= centre + ahead; n++)
      if (n >= 0 && n < TAPE_LEN)
        masked[t][n] = 1'b1;
  endfunction

  // Samples change on the falling edge, away from the clock root edge
  always @(negedge clk_smp) begin
    for (int t = 0; t < TRACKS; t++) begin
      if (t < 8)
        smp_w_data[8 * t +: 8] = track_sample(t);
      else
        smp_e_data[8 * (t - 8) +: 8] = track_sample(t);
      if (amplitude[t] < signal_level / 2.0)
        mask_near(t, 8, 24);
    end
    tape_phase += rate;
    if (rate < rate_target - rate_step / 2.0)
      rate += rate_step;
    else if (rate > rate_target + rate_step / 2.0)
      rate -= rate_step;
    else
      rate = rate_target;
  end

  function automatic void set_skew(input int skew [TRACKS], input real intercept);
    for (int t = 0; t < TRACKS; t++)
      delay[t] = (real'(skew[t]) + intercept + 0.01 * real'(t)) * rate;
  endfunction

  function automatic void shift_tape(input real samples);
    for (int t = 0; t < TRACKS; t++)
      delay[t] += samples * rate;
  endfunction

  function automatic void ramp_rate(input real target, input int cycles);
    rate_target = target;
    rate_step = (target > rate ? target - rate : rate - target) / real'(cycles);
  endfunction

  // Mark symbols of one block inverted, three more than SYNC_TOL allows
  function automatic void corrupt_mark(input int t, input int block);
    int n;
    for (int i = 0; i < 3; i++) begin
      n = block_start(block) + PREAMBLE_LEN + 2 + 3 * i;
      tx_symbol[t][n] = ~tx_symbol[t][n];
    end
  endfunction

  // The sync word written into the data, found by a track still searching
  function automatic void false_mark(input int t, input int block, input int after);
    for (int i = 0; i < MARK_LEN; i++)
      tx_symbol[t][data_first(block) + after + i] = SYNC_MARK[31 - i];
  endfunction

  // The sync word k symbols early, over the block's own mark. One symbol is
  // inverted, which SYNC_TOL accepts, so that the lane check does not take
  // it as a mark.
  function automatic void early_mark(input int t, input int block, input int k);
    int first;
    first = block_start(block) + PREAMBLE_LEN - k;
    for (int i = 0; i < MARK_LEN; i++)
      tx_symbol[t][first + i] = SYNC_MARK[31 - i] ^ (i == 16);
  endfunction

  function automatic real latest_position(input logic [15:0] mask);
    real latest;
    latest = 1.0e9;
    for (int t = 0; t < TRACKS; t++)
      if (mask[t] && track_position(t) < latest)
        latest = track_position(t);
    return latest;
  endfunction

  task automatic wait_latest(input logic [15:0] mask, input int position);
    while (latest_position(mask) < real'(position))
      @(posedge clk_smp);
    #1.001;
  endtask

  task automatic wait_track(input int t, input int position);
    while (track_position(t) < real'(position))
      @(posedge clk_smp);
    #1.001;
  endtask

  // ==========================================================================
  // Detector ports: lane content and alignment
  // ==========================================================================

  bit          synced       [TRACKS];
  int          next_index   [TRACKS];
  longint      received     [TRACKS];
  logic [63:0] history      [TRACKS];
  int          repeats      [TRACKS];
  int          marks_judged [TRACKS];
  int          mismatches   [TRACKS];
  longint      block_offset [BLOCK_MAX];
  bit          block_offset_set [BLOCK_MAX];
  logic [15:0] judge_mask   = '0;
  logic [15:0] tracks_on    = 16'hFFFF;
  logic [15:0] zero_mask    = '0;
  bit          in_reset     = 1'b1;
  longint      words        [4];

  function automatic void checker_clear();
    for (int t = 0; t < TRACKS; t++) begin
      synced[t] = 1'b0;
      next_index[t] = 0;
      received[t] = 0;
      history[t] = '0;
      repeats[t] = 0;
    end
    for (int b = 0; b < BLOCK_MAX; b++)
      block_offset_set[b] = 1'b0;
    for (int p = 0; p < 4; p++)
      words[p] = 0;
  endfunction

  function automatic void mark_found(input int t, input int block, input int found_next);
    longint offset;
    if (synced[t] && judge_mask[t] && repeats[t] > 2)
      fail($sformatf("track %0d repeated %0d preamble symbols before block %0d", t, repeats[t], block));
    repeats[t] = 0;
    synced[t] = 1'b1;
    next_index[t] = found_next;
    offset = longint'(found_next) - received[t];
    if (!judge_mask[t])
      return;
    marks_judged[t]++;
    if (!block_offset_set[block]) begin
      block_offset[block] = offset;
      block_offset_set[block] = 1'b1;
    end else if (offset != block_offset[block]) begin
      fail($sformatf("track %0d mark of block %0d off by %0d symbols", t, block, offset - block_offset[block]));
    end
  endfunction

  // A synced track takes the mark at its own count, which a repeat may
  // have moved by a symbol or two. A sync word elsewhere is data.
  function automatic void mark_check(input int t);
    int block;
    int found_next;
    if (synced[t] && history[t][31:0] == SYNC_MARK) begin
      block = (next_index[t] - LEAD_LEN - PREAMBLE_LEN - MARK_LEN + block_span / 2) / block_span;
      found_next = data_first(block);
      if (block >= 0 && block < BLOCK_MAX && found_next - next_index[t] <= 8 && next_index[t] - found_next <= 8)
        mark_found(t, block, found_next);
      return;
    end
    if (!synced[t] && history[t][63:32] == SYNC_MARK) begin
      block = -1;
      for (int b = 0; b < BLOCK_MAX && block < 0; b++)
        if (block_key[t][b] == history[t][31:0])
          block = b;
      if (block >= 0)
        mark_found(t, block, data_first(block) + 32);
    end
  endfunction

  // A dropped preamble symbol comes back as a word of two equal symbols
  function automatic void feed(input int t, input bit symbol, input bit pair_equal, input logic [15:0] lane);
    int n;
    received[t]++;
    history[t] = {history[t][62:0], symbol};
    if (synced[t]) begin
      n = next_index[t];
      if (judge_mask[t] && n >= 0 && n < TAPE_LEN && !masked[t][n] && symbol != tx_symbol[t][n]) begin
        if (is_data(n) || is_mark(n)) begin
          mismatches[t]++;
          if (mismatches[t] <= 2)
            fail($sformatf("track %0d symbol %0d decoded %0d (lane 0x%04h)", t, n, symbol, lane));
        end else if (n >= LEAD_LEN) begin
          repeats[t]++;
          if (!pair_equal)
            fail($sformatf("track %0d preamble symbol %0d decoded %0d in a word of two symbols (lane 0x%04h)",
                           t, n, symbol, lane));
        end
      end
      next_index[t]++;
    end
    mark_check(t);
  endfunction

  function automatic void take_word(input int p, input logic [63:0] word);
    logic [15:0] lane;
    words[p]++;
    for (int k = 0; k < 4; k++) begin
      lane = word[16 * k +: 16];
      if (!tracks_on[4 * p + k] && zero_mask[4 * p + k] && lane != 16'h0000)
        fail($sformatf("disabled track %0d lane 0x%04h", 4 * p + k, lane));
      if (tracks_on[4 * p + k] && zero_mask[4 * p + k] && synced[4 * p + k] && lane == 16'h0000)
        fail($sformatf("track %0d lane zero in word %0d of port %0d", 4 * p + k, words[p], p));
      feed(4 * p + k, !lane[7], lane[7] == lane[15], lane);
      feed(4 * p + k, !lane[15], lane[7] == lane[15], lane);
    end
  endfunction

  // Ready for the next rising edge is set at the falling edge, and a word
  // offered then is taken at that rising edge
  int ready_low [4];
  int ready_pattern [4];

  function automatic bit next_ready(input int p);
    if (ready_low[p] > 0) begin
      ready_low[p]--;
      return 1'b0;
    end
    if (ready_pattern[p] > 0) begin
      ready_pattern[p]--;
      return ready_pattern[p] % 3 == 0;
    end
    return 1'b1;
  endfunction

  always @(negedge det_w_clk) begin
    if (!in_reset && det_w_valid[0] && det_w_ready[0])
      take_word(0, det_w_data[63:0]);
    if (!in_reset && det_w_valid[1] && det_w_ready[1])
      take_word(1, det_w_data[127:64]);
    det_w_ready = {next_ready(1), next_ready(0)};
  end

  always @(negedge det_e_clk) begin
    if (!in_reset && det_e_valid[0] && det_e_ready[0])
      take_word(2, det_e_data[63:0]);
    if (!in_reset && det_e_valid[1] && det_e_ready[1])
      take_word(3, det_e_data[127:64]);
    det_e_ready = {next_ready(3), next_ready(2)};
  end

  function automatic void judge(input logic [15:0] mask);
    judge_mask = mask;
    zero_mask = mask;
  endfunction

  // A track whose stream is let go resynchronises at its next mark
  function automatic void release_tracks(input logic [15:0] mask);
    for (int t = 0; t < TRACKS; t++)
      if (mask[t])
        synced[t] = 1'b0;
  endfunction

  // A lane joins the check at the symbol count of an in-line lane, and its
  // marks are counted afresh. Every port carries the same read counts, so
  // the count holds across ports.
  function automatic void follow_lane(input logic [15:0] mask, input int reference);
    for (int t = 0; t < TRACKS; t++)
      if (mask[t]) begin
        synced[t] = synced[reference];
        next_index[t] = int'(received[t] - received[reference]) + next_index[reference];
        repeats[t] = 0;
        marks_judged[t] = 0;
      end
  endfunction

  function automatic void require_marks(input logic [15:0] mask, input int count);
    for (int t = 0; t < TRACKS; t++)
      if (mask[t] && marks_judged[t] < count)
        fail($sformatf("track %0d: %0d marks judged in line, at least %0d expected", t, marks_judged[t], count));
  endfunction

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [15:0] wdata,
                            output logic [15:0] rdata);
    int waited;
    @(posedge clk_bus);
    #2.002;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    #1.001;
    reg_req = 1'b1;
    waited = 0;
    while (!reg_ack && waited < 400) begin
      @(posedge clk_bus);
      waited++;
    end
    #1.001;
    if (!reg_ack)
      fail($sformatf("no reg_ack for address 0x%02h", addr));
    rdata = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack && waited < 400) begin
      @(posedge clk_bus);
      waited++;
    end
    if (reg_ack)
      fail($sformatf("reg_ack stuck after address 0x%02h", addr));
  endtask

  task automatic reg_write_word(input logic [7:0] addr, input logic [15:0] wdata);
    logic [15:0] ignored;
    reg_access(1'b1, addr, wdata, ignored);
  endtask

  task automatic reg_read_word(input logic [7:0] addr, output logic [15:0] rdata);
    reg_access(1'b0, addr, 16'h0000, rdata);
  endtask

  // Reads a W1C register, compares it and clears what it read
  task automatic expect_events(input logic [7:0] addr, input logic [15:0] expected, input string what);
    logic [15:0] value;
    reg_read_word(addr, value);
    $display("%0.1f ns %s: %s 0x%04h", $realtime, what, addr == REG_NOMARK ? "NOMARK" : "OVF", value);
    if (value != expected)
      fail($sformatf("%s: %s 0x%04h, 0x%04h expected", what, addr == REG_NOMARK ? "NOMARK" : "OVF", value,
                     expected));
    if (value != 16'h0000)
      reg_write_word(addr, value);
  endtask

  // Reads a W1C register, fails on any bit outside those allowed and clears
  // what it read
  task automatic allow_events(input logic [7:0] addr, input logic [15:0] allowed, input string what);
    logic [15:0] value;
    reg_read_word(addr, value);
    $display("%0.1f ns %s: %s 0x%04h", $realtime, what, addr == REG_NOMARK ? "NOMARK" : "OVF", value);
    if ((value & ~allowed) != 16'h0000)
      fail($sformatf("%s: %s 0x%04h, no bit outside 0x%04h expected", what, addr == REG_NOMARK ? "NOMARK" : "OVF",
                     value, allowed));
    if (value != 16'h0000)
      reg_write_word(addr, value);
  endtask

  // ==========================================================================
  // Shared sequences
  // ==========================================================================

  function automatic void tape_setup(input int data_length);
    build_tape(data_length);
    for (int t = 0; t < TRACKS; t++) begin
      delay[t] = 0.0;
      amplitude[t] = signal_level;
    end
  endfunction

  task automatic power_up();
    rst_n = 1'b0;
    bus_rst_n = 1'b0;
    in_reset = 1'b1;
    checker_clear();
    smp_cycles(20);
    bus_rst_n = 1'b1;
    rst_n = 1'b1;
    smp_cycles(14);
    in_reset = 1'b0;
    reg_write_word(REG_BLK_LEN, 16'(blk_len));
  endtask

  task automatic wait_lock(input logic [15:0] mask);
    while ((srv_lock & mask) != mask && smp_cycle < cycle_limit)
      @(posedge clk_smp);
  endtask

  // ==========================================================================
  // Run: earlymiss
  // ==========================================================================

  // BLK_LEN 512. Track 0 leads the others by 140 to 480 samples and misses
  // its block-5 mark, while every other start takes every track.
  task automatic run_earlymiss();
    int skew [TRACKS];
    for (int t = 1; t < TRACKS; t++)
      skew[t] = 100 + random_below(141);
    skew[0] = -240;
    skew[15] = 240;
    tape_setup(512);
    corrupt_mark(0, 5);
    set_skew(skew, 0.2);
    power_up();
    judge(16'hFFFF);
    wait_latest(16'hFFFF, data_first(3) + 200);
    expect_events(REG_NOMARK, 16'h0000, "blocks 0 to 3");
    expect_events(REG_OVF, 16'h0000, "blocks 0 to 3");
    for (int block = 4; block < 9; block++) begin
      wait_latest(16'hFFFF, data_first(block) + 200);
      expect_events(REG_NOMARK, block == 5 ? 16'h0001 : 16'h0000, $sformatf("start of block %0d", block));
    end
    expect_events(REG_OVF, 16'h0000, "end of run");
    require_marks(16'hFFFF, 6);
  endtask

  // ==========================================================================
  // Run: falsemark
  // ==========================================================================

  // BLK_LEN 1024. Track 8 misses its block-4 mark and then finds the sync
  // word 171 symbols into the data. Its false block still runs when its
  // block-5 mark passes, so it misses that one as well.
  task automatic run_falsemark();
    int skew [TRACKS];
    for (int t = 0; t < TRACKS; t++)
      skew[t] = random_below(201) - 100;
    tape_setup(1024);
    corrupt_mark(8, 4);
    false_mark(8, 4, 171);
    set_skew(skew, 0.3);
    power_up();
    judge(16'hFFFF);
    wait_latest(16'hFFFF, data_first(3) + 200);
    expect_events(REG_NOMARK, 16'h0000, "blocks 0 to 3");
    for (int block = 4; block < 8; block++) begin
      wait_latest(16'hFFFF, data_first(block) + 300);
      expect_events(REG_NOMARK, block < 6 ? 16'h0100 : 16'h0000, $sformatf("start of block %0d", block));
    end
    expect_events(REG_OVF, 16'h0000, "end of run");
    require_marks(16'hFFFF, 6);
  endtask

  // ==========================================================================
  // Run: firstlate
  // ==========================================================================

  // BLK_LEN 1024. The others lie 0 to 260 samples late and track 4 at 474
  // without its first mark, 214 samples after them. The block-1 round waits
  // for it, and its start leaves it ahead of its writes while reads wait.
  task automatic run_firstlate();
    int skew [TRACKS];
    for (int t = 0; t < TRACKS; t++)
      skew[t] = random_below(261);
    skew[0] = 0;
    skew[1] = 260;
    skew[4] = 474;
    tape_setup(1024);
    corrupt_mark(4, 0);
    set_skew(skew, 0.1);
    power_up();
    judge(16'hFFFF);
    wait_latest(16'hFFFF, data_first(0) + 300);
    expect_events(REG_NOMARK, 16'h0010, "first start");
    expect_events(REG_OVF, 16'h0000, "first start");
    for (int block = 1; block < 6; block++) begin
      wait_latest(16'hFFFF, data_first(block) + 300);
      expect_events(REG_NOMARK, 16'h0000, $sformatf("start of block %0d", block));
      expect_events(REG_OVF, 16'h0000, $sformatf("start of block %0d", block));
    end
    require_marks(16'hFFFF, 3);
  endtask

  // ==========================================================================
  // Run: falsefirst
  // ==========================================================================

  // BLK_LEN 1024. Track 7 misses its first mark and finds the sync word 20
  // symbols into the data, so the first start aligns it 52 symbols off.
  // Its block-1 mark is due early, so that round waits the full 256 cycles
  // for a true mark before it starts without one. The block-2 start, which
  // finds the track off a second time, realigns it.
  task automatic run_falsefirst();
    int skew [TRACKS];
    for (int t = 0; t < TRACKS; t++)
      skew[t] = random_below(101);
    skew[7] = 150;
    tape_setup(1024);
    corrupt_mark(7, 0);
    false_mark(7, 0, 20);
    set_skew(skew, 0.3);
    power_up();
    judge(16'hFF7F);
    wait_latest(16'hFFFF, data_first(0) + 300);
    expect_events(REG_NOMARK, 16'h0000, "first start");
    for (int block = 1; block < 6; block++) begin
      wait_latest(16'hFFFF, data_first(block) + (block == 1 ? 700 : 300));
      expect_events(REG_NOMARK, block == 1 ? 16'h0080 : 16'h0000, $sformatf("start of block %0d", block));
      if (block == 2) begin
        release_tracks(16'h0080);
        judge(16'hFFFF);
      end
    end
    expect_events(REG_OVF, 16'h0000, "end of run");
    require_marks(16'hFFFF, 3);
  endtask

  // ==========================================================================
  // Run: reenable
  // ==========================================================================

  // BLK_LEN 512. Track 6 is disabled for two blocks, its lane zero, and
  // joins at the next start with its mark after it is enabled again.
  task automatic run_reenable();
    int skew [TRACKS];
    for (int t = 0; t < TRACKS; t++)
      skew[t] = random_below(121) - 60;
    tape_setup(512);
    set_skew(skew, 0.4);
    power_up();
    judge(16'hFFFF);
    wait_latest(16'hFFFF, data_first(2) + 200);
    expect_events(REG_NOMARK, 16'h0000, "blocks 0 to 2");
    tracks_on = 16'hFFBF;
    judge(16'hFFBF);
    release_tracks(16'h0040);
    reg_write_word(REG_TRACK_EN, tracks_on);
    smp_cycles(100);
    zero_mask = 16'hFFFF;
    wait_latest(16'hFFFF, data_first(5) + 200);
    expect_events(REG_NOMARK, 16'h0000, "track 6 disabled");
    reg_write_word(REG_TRACK_EN, 16'hFFFF);
    zero_mask = 16'hFFBF;
    tracks_on = 16'hFFFF;
    for (int block = 6; block < 10; block++) begin
      wait_latest(16'hFFFF, data_first(block) + 200);
      if (block == 7)
        judge(16'hFFFF);
      expect_events(REG_NOMARK, 16'h0000, $sformatf("start of block %0d", block));
    end
    expect_events(REG_OVF, 16'h0000, "end of run");
    require_marks(16'hFFFF, 3);
  endtask

  // ==========================================================================
  // Run: enablejoin
  // ==========================================================================

  // BLK_LEN 512. Tracks 1, 6, 11 and 14, one in each partition, lie 190
  // samples or more after the others and are disabled from block 3 on. Each
  // in turn is enabled again after a start, while the late window is open,
  // and disabled two blocks later, so that it is idle, has no missed start,
  // is not aligned and is the latest enabled track when its mark comes. It
  // joins that start with the mark and raises no NOMARK. A track that kept
  // the mark for the next start would take it there a block off.
  task automatic run_enablejoin();
    int          skew [TRACKS];
    int          late [4] = '{1, 6, 11, 14};
    logic [15:0] others;
    for (int t = 0; t < TRACKS; t++)
      skew[t] = random_below(81) - 40;
    skew[1] = 230;
    skew[6] = 234;
    skew[11] = 232;
    skew[14] = 236;
    tape_setup(512);
    set_skew(skew, 0.3);
    power_up();
    judge(16'hFFFF);
    wait_latest(16'hFFFF, data_first(2) + 200);
    expect_events(REG_NOMARK, 16'h0000, "blocks 0 to 2");
    others = 16'hB7BD;
    tracks_on = others;
    judge(others);
    release_tracks(16'h4842);
    reg_write_word(REG_TRACK_EN, tracks_on);
    zero_mask = 16'hFFFF;
    for (int i = 0; i < 4; i++) begin
      int block;
      int judged;
      block = 4 + 3 * i;
      judged = marks_judged[late[i]];
      wait_latest(others, data_first(block) + 40);
      tracks_on = others | (16'h0001 << late[i]);
      reg_write_word(REG_TRACK_EN, tracks_on);
      zero_mask = others;
      wait_latest(tracks_on, data_first(block) + 200);
      expect_events(REG_NOMARK, 16'h0000, $sformatf("track %0d enabled in the late window of block %0d", late[i], block));
      judge(tracks_on);
      for (int next = block + 1; next < block + 3; next++) begin
        wait_latest(tracks_on, data_first(next) + 200);
        expect_events(REG_NOMARK, 16'h0000, $sformatf("start of block %0d", next));
      end
      if (marks_judged[late[i]] - judged < 2)
        fail($sformatf("track %0d: %0d marks judged in line after it joined, 2 expected", late[i],
                       marks_judged[late[i]] - judged));
      tracks_on = others;
      judge(others);
      release_tracks(16'h0001 << late[i]);
      reg_write_word(REG_TRACK_EN, tracks_on);
      zero_mask = 16'hFFFF;
    end
    expect_events(REG_OVF, 16'h0000, "end of run");
  endtask

  // ==========================================================================
  // Run: latemark
  // ==========================================================================

  // BLK_LEN 928, tracks 0 and 3 alone. Track 3 fades for three blocks and
  // loses its lock, and on its return its mark comes after the start that
  // track 0 sets. That mark is due at the start position, so it opens no
  // round and sets no start of its own.
  task automatic run_latemark();
    int skew [TRACKS];
    for (int t = 0; t < TRACKS; t++)
      skew[t] = 0;
    skew[3] = 60;
    tape_setup(928);
    set_skew(skew, 0.2);
    power_up();
    tracks_on = 16'h0009;
    reg_write_word(REG_TRACK_EN, tracks_on);
    judge(16'h0009);
    zero_mask = 16'hFFFF;
    wait_latest(16'h0009, data_first(1) + 300);
    expect_events(REG_NOMARK, 16'h0000, "blocks 0 and 1");
    judge(16'h0001);
    zero_mask = 16'hFFF7;
    amplitude[3] = 0.0;
    wait_latest(16'h0009, data_first(5) - 200);
    reg_write_word(REG_NOMARK, 16'hFFFF);
    amplitude[3] = signal_level;
    wait_latest(16'h0009, data_first(5) + 300);
    expect_events(REG_NOMARK, 16'h0008, "late mark of track 3");
    judge(16'h0009);
    zero_mask = 16'hFFFF;
    for (int block = 6; block < 9; block++) begin
      wait_latest(16'h0009, data_first(block) + 300);
      expect_events(REG_NOMARK, 16'h0000, $sformatf("start of block %0d", block));
    end
    expect_events(REG_OVF, 16'h0000, "end of run");
    require_marks(16'h0009, 3);
  endtask

  // ==========================================================================
  // Run: period1024
  // ==========================================================================

  // BLK_LEN 928 puts every mark at the same write count. Locked track 7
  // misses its block-4 mark, and its later marks are found again.
  task automatic run_period1024();
    int skew [TRACKS];
    for (int t = 0; t < TRACKS; t++)
      skew[t] = random_below(301) - 150;
    tape_setup(928);
    corrupt_mark(7, 4);
    set_skew(skew, 0.6);
    power_up();
    judge(16'hFFFF);
    wait_latest(16'hFFFF, data_first(3) + 300);
    expect_events(REG_NOMARK, 16'h0000, "blocks 0 to 3");
    for (int block = 4; block < 8; block++) begin
      wait_latest(16'hFFFF, data_first(block) + 300);
      expect_events(REG_NOMARK, block == 4 ? 16'h0080 : 16'h0000, $sformatf("start of block %0d", block));
    end
    expect_events(REG_OVF, 16'h0000, "end of run");
    require_marks(16'hFFFF, 6);
  endtask

  // ==========================================================================
  // Run: drops
  // ==========================================================================

  // BLK_LEN 512. Backward steps of 0.3 sample make every track drop one or
  // two preamble symbols at each block end. Track 3 leads the others by 50
  // samples, and rst_n falls while the reads have not yet reached its
  // block-6 drop. The release leaves its block-7 mark at a write count of
  // about 545, after every other track's block-6 mark, so that every
  // track's first mark after the reset is of block 7.
  task automatic run_drops();
    int skew [TRACKS];
    for (int t = 0; t < TRACKS; t++)
      skew[t] = random_below(9);
    skew[3] = -50;
    tape_setup(512);
    set_skew(skew, 0.2);
    power_up();
    reg_write_word(REG_OFF_CLAMP, 16'h0E66);
    judge(16'hFFFF);
    wait_latest(16'hFFFF, data_first(1) + 100);
    expect_events(REG_NOMARK, 16'h0000, "blocks 0 and 1");
    for (int block = 2; block < 6; block++) begin
      for (int i = 0; i < 4; i++) begin
        wait_latest(16'hFFFF, data_first(block) + 60 + 100 * i);
        for (int t = 0; t < TRACKS; t++)
          mask_near(t, 4, 80);
        shift_tape(-0.3);
      end
    end
    wait_latest(16'hFFFF, data_first(5) + 480);
    expect_events(REG_NOMARK, 16'h0000, "blocks 2 to 5");
    expect_events(REG_OVF, 16'h0000, "blocks 2 to 5");

    wait_track(3, block_start(6) + 20);
    rst_n = 1'b0;
    in_reset = 1'b1;
    checker_clear();
    wait_track(3, data_first(7) - 545);
    rst_n = 1'b1;
    smp_cycles(14);
    in_reset = 1'b0;
    reg_write_word(REG_BLK_LEN, 16'(blk_len));
    for (int t = 0; t < TRACKS; t++)
      marks_judged[t] = 0;
    wait_latest(16'hFFFF, data_first(7) + 200);
    expect_events(REG_NOMARK, 16'h0000, "first start after the reset");
    for (int block = 8; block < 11; block++) begin
      wait_latest(16'hFFFF, data_first(block) + 200);
      expect_events(REG_NOMARK, 16'h0000, $sformatf("start of block %0d", block));
    end
    expect_events(REG_OVF, 16'h0000, "end of run");
    require_marks(16'hFFFF, 3);
  endtask

  // ==========================================================================
  // Run: stall
  // ==========================================================================

  // Rate 0.9. Ready low on every port for 320 cycles overflows every track.
  // The owed words drain, and the next start realigns every track for good.
  task automatic run_stall();
    int skew [TRACKS];
    for (int t = 0; t < TRACKS; t++)
      skew[t] = random_below(401) - 200;
    tape_setup(512);
    set_skew(skew, 0.5);
    power_up();
    judge(16'hFFFF);
    wait_latest(16'hFFFF, data_first(2) + 200);
    judge(16'h0000);
    ramp_rate(0.9, 5000);
    wait_latest(16'hFFFF, data_first(9) + 200);
    expect_events(REG_NOMARK, 16'h0000, "blocks 0 to 9");
    expect_events(REG_OVF, 16'h0000, "blocks 0 to 9");
    for (int p = 0; p < 4; p++)
      ready_low[p] = 320;
    wait_latest(16'hFFFF, data_first(11) + 100);
    expect_events(REG_OVF, 16'hFFFF, "stall of 320 cycles");
    release_tracks(16'hFFFF);
    judge(16'hFFFF);
    wait_latest(16'hFFFF, data_first(12) + 200);
    reg_write_word(REG_NOMARK, 16'hFFFF);
    for (int block = 13; block < 16; block++) begin
      wait_latest(16'hFFFF, data_first(block) + 200);
      expect_events(REG_NOMARK, 16'h0000, $sformatf("start of block %0d", block));
      expect_events(REG_OVF, 16'h0000, $sformatf("start of block %0d", block));
    end
    if (words[0] != words[1] || words[0] != words[2] || words[0] != words[3])
      fail($sformatf("word counts %0d, %0d, %0d and %0d on the four ports", words[0], words[1], words[2], words[3]));
    require_marks(16'hFFFF, 2);
  endtask

  // ==========================================================================
  // Run: moveback
  // ==========================================================================

  // BLK_LEN 512. The track's port falls a few tens of words behind for
  // good, and four backward steps of 0.3 sample in block 2 make every track
  // drop preamble symbols before block 3. The track finds a sync word 8
  // symbols before its block-3 mark, which that word overwrites, and at that
  // start the reads of its port have passed its drop by up to 7 symbols.
  // Its data is in line, so the start must not move it back.
  task automatic run_moveback(input int track, input int words);
    int skew [TRACKS];
    for (int t = 0; t < TRACKS; t++)
      skew[t] = t % 5;
    tape_setup(512);
    void'($value$plusargs("move_words=%d", words));
    early_mark(track, 3, 8);
    set_skew(skew, 0.2);
    power_up();
    reg_write_word(REG_OFF_CLAMP, 16'h0E66);
    judge(16'hFFFF);
    wait_latest(16'hFFFF, data_first(1) + 100);
    expect_events(REG_NOMARK, 16'h0000, "blocks 0 and 1");

    // The backlog places the port's reads at the block-3 start less than 8
    // symbols after the track's drop. Each word of backlog sets them 2
    // symbols earlier.
    ready_low[track / 4] = words;

    for (int i = 0; i < 4; i++) begin
      wait_latest(16'hFFFF, data_first(2) + 60 + 100 * i);
      for (int t = 0; t < TRACKS; t++)
        mask_near(t, 4, 80);
      shift_tape(-0.3);
    end
    wait_latest(16'hFFFF, data_first(2) + 480);
    expect_events(REG_NOMARK, 16'h0000, "block 2");

    for (int block = 3; block < 7; block++) begin
      wait_latest(16'hFFFF, data_first(block) + 200);
      expect_events(REG_NOMARK, 16'h0000, $sformatf("start of block %0d", block));
    end
    expect_events(REG_OVF, 16'h0000, "end of run");
    require_marks(16'hFFFF, 5);
  endtask

  // ==========================================================================
  // Run: resetlate
  // ==========================================================================

  // BLK_LEN 1024. Track 1 lies 240 samples late and the others at least 140
  // samples before it. rst_n is low for 24 cycles and is released just
  // before track 1's block-4 mark, after every other track's, so the first
  // round after the reset holds that mark alone until it closes, about 500
  // symbols later. That start must still place track 1 near its writes, or
  // the tracks leading it by more than about 250 samples overflow at every
  // later start.
  task automatic run_resetlate();
    int skew [TRACKS];
    for (int t = 0; t < TRACKS; t++)
      skew[t] = random_below(341) - 240;
    skew[0] = -240;
    skew[1] = 240;
    tape_setup(1024);
    set_skew(skew, 0.3);
    power_up();
    judge(16'hFFFF);
    wait_latest(16'hFFFF, data_first(3) + 200);
    expect_events(REG_NOMARK, 16'h0000, "blocks 0 to 3");
    expect_events(REG_OVF, 16'h0000, "blocks 0 to 3");

    wait_track(1, block_start(4) - 4);
    rst_n = 1'b0;
    in_reset = 1'b1;
    checker_clear();
    smp_cycles(24);
    rst_n = 1'b1;
    smp_cycles(14);
    in_reset = 1'b0;
    reg_write_word(REG_BLK_LEN, 16'(blk_len));
    for (int t = 0; t < TRACKS; t++)
      marks_judged[t] = 0;

    // The first start positions the other tracks without a mark, so they
    // are judged only after the block-5 start has aligned them.
    judge(16'h0002);
    wait_track(1, data_first(4) + 600);
    expect_events(REG_NOMARK, 16'hFFFD, "first start after the reset");
    expect_events(REG_OVF, 16'h0000, "first start after the reset");
    for (int block = 5; block < 9; block++) begin
      wait_latest(16'hFFFF, data_first(block) + 300);
      expect_events(REG_NOMARK, 16'h0000, $sformatf("start of block %0d", block));
      expect_events(REG_OVF, 16'h0000, $sformatf("start of block %0d", block));
      if (block == 5) begin
        release_tracks(16'hFFFD);
        judge(16'hFFFF);
      end
    end
    require_marks(16'hFFFF, 3);
  endtask

  // ==========================================================================
  // Run: latejoin
  // ==========================================================================

  // BLK_LEN 512. Track 7 lies 216 samples late, the others at -240 to 180,
  // and its block-0 mark is corrupted. Rounds wait for a track that is not
  // aligned only 64 cycles after their first aligned mark, so its block-1
  // mark comes after the block-1 start. It must take that start in the late
  // window, not the block-2 start, and no other track may raise NOMARK.
  task automatic run_latejoin();
    int skew [TRACKS];
    for (int t = 0; t < TRACKS; t++)
      skew[t] = random_below(421) - 240;
    skew[4] = -180;
    skew[7] = 216;
    tape_setup(512);
    corrupt_mark(7, 0);
    set_skew(skew, 0.2);
    power_up();
    judge(16'hFF7F);
    wait_latest(16'hFFFF, data_first(0) + 200);
    expect_events(REG_NOMARK, 16'h0080, "first start");
    expect_events(REG_OVF, 16'h0000, "first start");
    wait_latest(16'hFFFF, data_first(1) + 200);
    expect_events(REG_NOMARK, 16'h0080, "start of block 1");
    expect_events(REG_OVF, 16'h0000, "start of block 1");

    release_tracks(16'h0080);
    judge(16'hFFFF);
    for (int block = 2; block < 12; block++) begin
      wait_latest(16'hFFFF, data_first(block) + 200);
      expect_events(REG_NOMARK, 16'h0000, $sformatf("start of block %0d", block));
      expect_events(REG_OVF, 16'h0000, $sformatf("start of block %0d", block));
    end
    require_marks(16'hFFFF, 8);
  endtask

  // ==========================================================================
  // Run: alldrop
  // ==========================================================================

  // BLK_LEN 1024. DROP_THR is raised to 0xFF after the block-2 start and set
  // back after the block-5 start, so all tracks are in dropout across three
  // blocks while their signals and marks go on unchanged. Each round must
  // still wait for all tracks and start once, at the due they share.
  task automatic run_alldrop();
    int skew [TRACKS];
    logic [15:0] threshold;
    for (int t = 0; t < TRACKS; t++)
      skew[t] = random_below(457) - 228;
    skew[2] = -228;
    skew[9] = 228;
    tape_setup(1024);
    set_skew(skew, 0.5);
    power_up();
    judge(16'hFFFF);
    wait_latest(16'hFFFF, data_first(2) + 200);
    expect_events(REG_NOMARK, 16'h0000, "blocks 0 to 2");
    expect_events(REG_OVF, 16'h0000, "blocks 0 to 2");

    reg_read_word(REG_DROP_THR, threshold);
    reg_write_word(REG_DROP_THR, 16'h00FF);
    for (int block = 3; block < 9; block++) begin
      wait_latest(16'hFFFF, data_first(block) + 300);
      expect_events(REG_NOMARK, 16'h0000, $sformatf("start of block %0d", block));
      expect_events(REG_OVF, 16'h0000, $sformatf("start of block %0d", block));
      if (block == 5)
        reg_write_word(REG_DROP_THR, threshold);
    end
    require_marks(16'hFFFF, 6);
  endtask

  // ==========================================================================
  // Run: dropsodd
  // ==========================================================================

  // BLK_LEN 512. The steps of drops in blocks 2 to 5, without the reset.
  // Track 5 misses its first mark, so the first round closes at its age
  // limit and its start position is odd. Every two-symbol drop is then met
  // by a read at the drop position itself, and its second symbol repeats
  // only from the moved record.
  task automatic run_dropsodd();
    int skew [TRACKS];
    for (int t = 0; t < TRACKS; t++)
      skew[t] = random_below(9);
    tape_setup(512);
    corrupt_mark(5, 0);
    set_skew(skew, 0.2);
    power_up();
    reg_write_word(REG_OFF_CLAMP, 16'h0E66);
    judge(16'hFFFF);
    wait_latest(16'hFFFF, data_first(1) + 100);
    expect_events(REG_NOMARK, 16'h0020, "blocks 0 and 1");

    for (int block = 2; block < 6; block++) begin
      for (int i = 0; i < 4; i++) begin
        wait_latest(16'hFFFF, data_first(block) + 60 + 100 * i);
        for (int t = 0; t < TRACKS; t++)
          mask_near(t, 4, 80);
        shift_tape(-0.3);
      end
    end
    for (int block = 6; block < 9; block++) begin
      wait_latest(16'hFFFF, data_first(block) + 200);
      expect_events(REG_NOMARK, 16'h0000, $sformatf("start of block %0d", block));
    end
    expect_events(REG_OVF, 16'h0000, "end of run");
    require_marks(16'hFFFF, 7);
  endtask

  // ==========================================================================
  // Run: oldmark
  // ==========================================================================

  // BLK_LEN 1024. Track 12 lies 150 samples after the others and misses its
  // first mark. Track 13 misses its first two, so the block-1 round waits
  // the full 240 cycles for it and takes track 12's mark when it is more
  // than 300 symbols old. That start leaves track 12 over 64 symbols ahead
  // of its writes, which an old mark does not allow, so the track overflows
  // and is aligned again at the block-2 start.
  task automatic run_oldmark();
    int skew [TRACKS];
    for (int t = 0; t < TRACKS; t++)
      skew[t] = random_below(9);
    skew[12] = 150;
    tape_setup(1024);
    corrupt_mark(12, 0);
    corrupt_mark(13, 0);
    corrupt_mark(13, 1);
    set_skew(skew, 0.3);
    power_up();
    judge(16'hCFFF);
    wait_latest(16'hFFFF, data_first(0) + 400);
    expect_events(REG_NOMARK, 16'h3000, "first start");
    expect_events(REG_OVF, 16'h0000, "first start");
    wait_latest(16'hFFFF, data_first(1) + 400);
    expect_events(REG_NOMARK, 16'h2000, "start of block 1");
    expect_events(REG_OVF, 16'h1000, "start of block 1");

    for (int block = 2; block < 7; block++) begin
      wait_latest(16'hFFFF, data_first(block) + 300);
      expect_events(REG_NOMARK, 16'h0000, $sformatf("start of block %0d", block));
      expect_events(REG_OVF, 16'h0000, $sformatf("start of block %0d", block));
      if (block == 2) begin
        release_tracks(16'h3000);
        judge(16'hFFFF);
      end
    end
    require_marks(16'hFFFF, 4);
  endtask

  // ==========================================================================
  // Run: fadeslip
  // ==========================================================================

  // BLK_LEN 512. Track 1 lies 60 samples after the others. It fades after
  // the block-1 start and comes back before its block-4 mark 40 samples
  // later still, so its base is 40 symbols off and its marks come after the
  // starts. The track must be back in line, and every start from block 7
  // on must take it.
  task automatic run_fadeslip();
    int skew [TRACKS];
    for (int t = 0; t < TRACKS; t++)
      skew[t] = random_below(9);
    skew[1] = 60;
    tape_setup(512);
    set_skew(skew, 0.2);
    power_up();
    judge(16'hFFFF);
    wait_latest(16'hFFFF, data_first(1) + 200);
    expect_events(REG_NOMARK, 16'h0000, "blocks 0 and 1");

    judge(16'hFFFD);
    amplitude[1] = 0.0;
    wait_latest(16'hFFFF, data_first(2) + 200);
    delay[1] += 40.0 * rate;
    wait_latest(16'hFFFF, data_first(4) - 200);
    amplitude[1] = signal_level;

    // The starts of blocks 4 to 6 realign track 1 by the rules for late
    // marks and tracks found off, with events that are not compared here.
    wait_latest(16'hFFFF, data_first(6) + 200);
    reg_write_word(REG_NOMARK, 16'hFFFF);
    reg_write_word(REG_OVF, 16'hFFFF);
    release_tracks(16'h0002);
    judge(16'hFFFF);
    for (int block = 7; block < 12; block++) begin
      wait_latest(16'hFFFF, data_first(block) + 200);
      expect_events(REG_NOMARK, 16'h0000, $sformatf("start of block %0d", block));
      expect_events(REG_OVF, 16'h0000, $sformatf("start of block %0d", block));
    end
    require_marks(16'hFFFF, 4);
  endtask

  // ==========================================================================
  // Run: windowheld
  // ==========================================================================

  // BLK_LEN 512. Track 9 lies 121 samples before track 8 and track 8 57
  // samples before the others, and both are disabled. Track 8 is enabled
  // just before its block-2 mark and track 9 just after it, so track 8, not
  // aligned, opens the block-2 round and the first aligned mark sets the
  // held due 57 samples later. Track 9 is positioned at that start and
  // raises NOMARK there alone. Its block-3 mark comes 488 samples after the
  // round's first mark, so it must stay out of the late window and align
  // the track at the block-3 start. No OVF, and tracks 8 and 9 are judged
  // from the block-2 and block-3 starts on.
  task automatic run_windowheld();
    int skew [TRACKS];
    for (int t = 0; t < TRACKS; t++)
      skew[t] = random_below(291) - 50;
    skew[4] = -54;
    skew[8] = -111;
    skew[9] = -232;
    skew[15] = 240;
    tape_setup(512);
    set_skew(skew, -0.3);
    power_up();
    tracks_on = 16'hFCFF;
    reg_write_word(REG_TRACK_EN, tracks_on);
    judge(16'hFCFF);
    zero_mask = 16'hFFFF;
    wait_latest(tracks_on, data_first(1) + 100);
    expect_events(REG_NOMARK, 16'h0000, "blocks 0 and 1");
    expect_events(REG_OVF, 16'h0000, "blocks 0 and 1");

    // Track 8 is enabled 35 samples before its block-2 mark, which is
    // about 35 samples after the block-1 late window has closed, so that it
    // is idle and not aligned when the mark comes. Track 9's block-2 mark
    // has passed before either write.
    wait_track(8, data_first(2) - 35);
    reg_write_word(REG_TRACK_EN, 16'hFDFF);
    tracks_on = 16'hFDFF;
    wait_track(8, data_first(2) + 8);
    reg_write_word(REG_TRACK_EN, 16'hFFFF);
    tracks_on = 16'hFFFF;
    wait_latest(16'hFFFF, data_first(2) + 200);
    expect_events(REG_NOMARK, 16'h0200, "start of block 2");
    follow_lane(16'h0100, 10);
    judge(16'hFDFF);

    wait_latest(16'hFFFF, data_first(3) + 200);
    expect_events(REG_NOMARK, 16'h0000, "start of block 3");
    follow_lane(16'h0200, 10);
    judge(16'hFFFF);
    for (int block = 4; block < 8; block++) begin
      wait_latest(16'hFFFF, data_first(block) + 200);
      expect_events(REG_NOMARK, 16'h0000, $sformatf("start of block %0d", block));
      expect_events(REG_OVF, 16'h0000, $sformatf("start of block %0d", block));
    end
    require_marks(16'hFFFF, 3);
  endtask

  // ==========================================================================
  // Run: oldflag
  // ==========================================================================

  // BLK_LEN 512, tracks 0, 6, 11 and 14 enabled, track 14 437 samples
  // after track 0. Tracks 0, 6 and 11 miss their block-2 marks, so track
  // 14's block-2 mark, one aligned mark of four, makes no start, and its
  // found flag stays until the block-3 marks of the other three start the
  // round. The window of that start must end 241 cycles after track 0's
  // block-3 mark, so track 14's block-3 mark, 437 samples after it, is
  // taken in the window: NOMARK 0x4000 at the block-3 start at most, no
  // OVF at any start, and every enabled track in line throughout.
  task automatic run_oldflag();
    int skew [TRACKS];
    for (int t = 0; t < TRACKS; t++)
      skew[t] = 0;
    skew[0] = -237;
    skew[6] = -164;
    skew[11] = -151;
    skew[14] = 200;
    tape_setup(512);
    corrupt_mark(0, 2);
    corrupt_mark(6, 2);
    corrupt_mark(11, 2);
    set_skew(skew, -0.1);
    power_up();
    tracks_on = 16'h4841;
    reg_write_word(REG_TRACK_EN, tracks_on);
    judge(16'h4841);
    zero_mask = 16'hFFFF;
    wait_latest(tracks_on, data_first(1) + 100);
    expect_events(REG_NOMARK, 16'h0000, "blocks 0 and 1");
    expect_events(REG_OVF, 16'h0000, "blocks 0 and 1");
    wait_latest(tracks_on, data_first(3) + 200);
    allow_events(REG_NOMARK, 16'h4000, "blocks 2 and 3");
    expect_events(REG_OVF, 16'h0000, "blocks 2 and 3");
    for (int block = 4; block < 8; block++) begin
      wait_latest(tracks_on, data_first(block) + 200);
      expect_events(REG_NOMARK, 16'h0000, $sformatf("start of block %0d", block));
      expect_events(REG_OVF, 16'h0000, $sformatf("start of block %0d", block));
    end
    require_marks(tracks_on, 5);
  endtask

  // ==========================================================================
  // Run: stallahead
  // ==========================================================================

  // BLK_LEN 1024, rate ramped to 0.9. Ready low on port 2 for 320 cycles
  // overflows tracks 8 to 11 alone while the other ports read on. Until
  // the port's backlog has drained, a start that takes their marks leaves
  // them behind their writes by the backlog, so they may overflow again
  // there (OVF within 0x0F00), and no start raises NOMARK. From the first
  // start after the drain they must be in line with no OVF, and the four
  // ports end with equal word counts.
  task automatic run_stallahead();
    int skew [TRACKS];
    int block;
    for (int t = 0; t < TRACKS; t++)
      skew[t] = random_below(161) - 80;
    tape_setup(1024);
    set_skew(skew, 0.5);

    // The drain runs past the common watchdog
    cycle_limit = 30000;
    power_up();
    judge(16'hFFFF);
    wait_latest(16'hFFFF, data_first(2) + 200);
    judge(16'h0000);
    ramp_rate(0.9, 5000);
    wait_latest(16'hFFFF, data_first(7) + 200);
    expect_events(REG_NOMARK, 16'h0000, "blocks 0 to 7");
    expect_events(REG_OVF, 16'h0000, "blocks 0 to 7");
    judge(16'hF0FF);

    ready_low[2] = 320;
    wait_latest(16'hFFFF, data_first(8) + 300);
    expect_events(REG_OVF, 16'h0F00, "stall of 320 cycles on port 2");
    expect_events(REG_NOMARK, 16'h0000, "stall of 320 cycles on port 2");

    // Port 2 counts as drained within two words of port 0
    block = 9;
    while (words[0] - words[2] > 2 && block < 16) begin
      wait_latest(16'hFFFF, data_first(block) + 300);
      allow_events(REG_OVF, 16'h0F00, $sformatf("start of block %0d", block));
      expect_events(REG_NOMARK, 16'h0000, $sformatf("start of block %0d", block));
      block++;
    end
    if (words[0] - words[2] > 2)
      fail($sformatf("port 2 still %0d words behind port 0 at block %0d", words[0] - words[2], block));

    wait_latest(16'hFFFF, data_first(block) + 300);
    expect_events(REG_OVF, 16'h0000, $sformatf("start of block %0d after the drain", block));
    expect_events(REG_NOMARK, 16'h0000, $sformatf("start of block %0d after the drain", block));
    follow_lane(16'h0F00, 0);
    judge(16'hFFFF);
    for (int next = block + 1; next < block + 4; next++) begin
      wait_latest(16'hFFFF, data_first(next) + 300);
      expect_events(REG_NOMARK, 16'h0000, $sformatf("start of block %0d", next));
      expect_events(REG_OVF, 16'h0000, $sformatf("start of block %0d", next));
    end
    if (words[0] != words[1] || words[0] != words[2] || words[0] != words[3])
      fail($sformatf("word counts %0d, %0d, %0d and %0d on the four ports", words[0], words[1], words[2], words[3]));
    require_marks(16'hFFFF, 3);
  endtask

  // ==========================================================================
  // Run: falseahead
  // ==========================================================================

  // BLK_LEN 1024. Fifteen tracks lie within -40 to -10 samples and track 8
  // at -255. Track 3 misses its marks of blocks 0 to 3, so it is positioned
  // and raises NOMARK 0x0008 at the starts of blocks 0 to 2. Its block-3
  // data holds the sync word just before data symbol 408, and track 8
  // misses its block-3 mark. The false word comes about 400 symbols after
  // the round's due, when track 8's writes have passed it by more than 480
  // symbols, so reads held for it would overflow track 8. The word is not
  // taken, and the block-3 start gives NOMARK 0x0108 and no OVF. The false
  // hit also stops track 3's own sync search for a block, so it misses its
  // block-4 mark as well (NOMARK 0x0008). Its block-5 mark aligns it, no
  // NOMARK or OVF follows, and no track ever overflows. Track 3 is judged
  // from the block-5 start on.
  task automatic run_falseahead();
    int skew [TRACKS];
    for (int t = 0; t < TRACKS; t++)
      skew[t] = random_below(31) - 40;
    skew[3] = -30;
    skew[8] = -255;
    tape_setup(1024);
    for (int block = 0; block < 4; block++)
      corrupt_mark(3, block);
    false_mark(3, 3, 408 - MARK_LEN);
    corrupt_mark(8, 3);
    set_skew(skew, -0.5);
    power_up();
    judge(16'hFFF7);
    for (int block = 0; block < 3; block++) begin
      wait_latest(16'hFFFF, data_first(block) + 400);
      expect_events(REG_NOMARK, 16'h0008, $sformatf("start of block %0d", block));
      expect_events(REG_OVF, 16'h0000, $sformatf("start of block %0d", block));
    end

        wait_latest(16'hFFFF, data_first(3) + 600);
    expect_events(REG_NOMARK, 16'h0108, "start of block 3");
    expect_events(REG_OVF, 16'h0000, "start of block 3");
    wait_latest(16'hFFFF, data_first(4) + 300);
    expect_events(REG_NOMARK, 16'h0008, "start of block 4");
    expect_events(REG_OVF, 16'h0000, "start of block 4");
    wait_latest(16'hFFFF, data_first(5) + 300);
    expect_events(REG_NOMARK, 16'h0000, "start of block 5");
    expect_events(REG_OVF, 16'h0000, "start of block 5");
    follow_lane(16'h0008, 0);
    judge(16'hFFFF);
    for (int block = 6; block < 10; block++) begin
      wait_latest(16'hFFFF, data_first(block) + 300);
      expect_events(REG_NOMARK, 16'h0000, $sformatf("start of block %0d", block));
      expect_events(REG_OVF, 16'h0000, $sformatf("start of block %0d", block));
    end
        require_marks(16'hFFFF, 4);
  endtask

  // ==========================================================================
  // Run: looplock
  // ==========================================================================

  // Velocity loop lock at srv_loop_lock. LOCK_THR 0 holds the lock clear.
  // LOCK_THR 0xFFFF lets it rise 256 clk_half cycles after the write takes
  // effect, and srv_out adds up to one clk_qtr cycle. The rise is timed from
  // the write's request, which comes before its effect, and from the end of
  // the access, which comes after it, twice, with LOCK_THR 0 in between.
  task automatic run_looplock();
    int   skew [TRACKS];
    real  half_period;
    real  requested;
    real  written;
    real  rise;
    for (int t = 0; t < TRACKS; t++)
      skew[t] = random_below(81) - 40;
    tape_setup(512);
    set_skew(skew, 0.2);
    power_up();
    reg_write_word(REG_LOCK_THR, 16'h0000);
    half_period = 2.0 * smp_period;
    wait_lock(16'hFFFF);
    smp_cycles(600);
    if (srv_loop_lock !== 1'b0)
      fail("srv_loop_lock set with LOCK_THR 0");
    for (int pass = 0; pass < 2; pass++) begin
      requested = $realtime;
      reg_write_word(REG_LOCK_THR, 16'hFFFF);
      written = $realtime;
      while (srv_loop_lock !== 1'b1 && $realtime < written + 300.0 * half_period)
        @(posedge clk_smp);
      rise = $realtime;
      $display("%0.1f ns srv_loop_lock rose %0.1f clk_half cycles after the LOCK_THR request, %0.1f after the access",
               rise, (rise - requested) / half_period, (rise - written) / half_period);
      if (srv_loop_lock !== 1'b1)
        fail($sformatf("pass %0d: srv_loop_lock still clear 300 clk_half cycles after LOCK_THR 0xFFFF", pass));
      else if (rise - requested < 256.0 * half_period)
        fail($sformatf("pass %0d: srv_loop_lock rose %0.1f clk_half cycles after the LOCK_THR request, 256 at least",
                       pass, (rise - requested) / half_period));
      else if (rise - written > 256.0 * half_period + 4.0 * 2.0 * half_period)
        fail($sformatf("pass %0d: srv_loop_lock rose %0.1f clk_half cycles after the LOCK_THR access, 264 at most",
                       pass, (rise - written) / half_period));
      smp_cycles(100);
      reg_write_word(REG_LOCK_THR, 16'h0000);
      smp_cycles(8);
      if (srv_loop_lock !== 1'b0)
        fail($sformatf("pass %0d: srv_loop_lock still set 8 clk_smp cycles after LOCK_THR 0", pass));
      smp_cycles(100);
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "earlymiss";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", smp_period))
      smp_period = 5.5556;
    bench_random = xorshift(32'h2545_F491 ^ seed);
    for (int p = 0; p < 4; p++) begin
      ready_low[p] = 0;
      ready_pattern[p] = 0;
    end
    for (int t = 0; t < TRACKS; t++) begin
      delay[t] = 0.0;
      amplitude[t] = signal_level;
      marks_judged[t] = 0;
      mismatches[t] = 0;
    end
    checker_clear();
    build_pulse();
    cycle_limit = 20000;
    $display("run %s, seed %0d, clk_smp period %0.4f ns", test_name, seed, smp_period);
    fork
      run_smp_clock();
      run_bus_clock();
    join_none

    // Both resets fall once the release flip-flops have taken div_run
    smp_cycles(8);

    case (test_name)
      "earlymiss":  run_earlymiss();
      "falsemark":  run_falsemark();
      "firstlate":  run_firstlate();
      "falsefirst": run_falsefirst();
      "reenable":   run_reenable();
      "latemark":   run_latemark();
      "period1024": run_period1024();
      "drops":      run_drops();
      "stall":      run_stall();
      "moveback":   run_moveback(10, 39);
      "movewest":   run_moveback(7, 39);
      "resetlate":  run_resetlate();
      "latejoin":   run_latejoin();
      "alldrop":    run_alldrop();
      "dropsodd":   run_dropsodd();
      "oldmark":    run_oldmark();
      "fadeslip":   run_fadeslip();
      "enablejoin": run_enablejoin();
      "windowheld": run_windowheld();
      "stallahead": run_stallahead();
      "falseahead": run_falseahead();
      "oldflag":    run_oldflag();
      "looplock":   run_looplock();
      default:      fail($sformatf("unknown run %s", test_name));
    endcase

    finish_bench();
  end

endmodule
