// ============================================================================
// blk_err_tb.sv
// Block error sums and skew fit against the tape
// ============================================================================

module blk_err_tb;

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
  logic         det_e_clk;
  logic [127:0] det_e_data;
  logic [1:0]   det_e_valid;
  logic         srv_clk;
  logic [15:0]  srv_offset;
  logic [15:0]  srv_slope;
  logic         srv_update;
  logic [15:0]  srv_lock;
  logic         srv_loop_lock;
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
    .det_w_ready   (2'b11),
    .det_e_clk     (det_e_clk),
    .det_e_data    (det_e_data),
    .det_e_valid   (det_e_valid),
    .det_e_ready   (2'b11),
    .srv_clk       (srv_clk),
    .srv_offset    (srv_offset),
    .srv_slope     (srv_slope),
    .srv_update    (srv_update),
    .srv_lock      (srv_lock),
    .srv_loop_lock (srv_loop_lock),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (8'h00),
    .reg_wdata     (16'h0000),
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

  // No register is written: BLK_LEN keeps its reset value 0x400, and every
  // track and the solver stay on.
  localparam int BLK_LEN    = 1024;
  localparam int BLOCK_SPAN = PREAMBLE_LEN + MARK_LEN + BLK_LEN;
  localparam int TAPE_BLOCKS = 16;
  localparam int TAPE_LEN   = LEAD_LEN + TAPE_BLOCKS * BLOCK_SPAN;
  localparam int SOLVES_MIN = 6;

  string  test_name   = "pins";
  int     seed        = 1;
  real    smp_period  = 5.5556;
  longint smp_cycle   = 0;
  longint cycle_limit = 0;
  bit     released    = 1'b0;
  int     errors      = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 50)
      $display("%0.1f ns ERROR %s", $realtime, text);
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
    if (smp_cycle > cycle_limit) begin
      fail($sformatf("watchdog after %0d clk_smp cycles", smp_cycle));
      finish_bench();
    end
  end

  // ==========================================================================
  // Tape
  // ==========================================================================

  bit  tx_symbol [TRACKS][TAPE_LEN];
  real pulse     [PULSE_POINTS];
  real delay     [TRACKS];
  real tape_phase   = 260.0;
  real amplitude    = 56.0;
  int  pulse_reach  = 9;     // roll-off 0.25 at 56 counts
  logic [31:0] noise_state = 32'h1234_5678;

  function automatic int data_first(input int block);
    return LEAD_LEN + block * BLOCK_SPAN + PREAMBLE_LEN + MARK_LEN;
  endfunction

  function automatic int data_last(input int block);
    return data_first(block) + BLK_LEN - 1;
  endfunction

  function automatic logic [31:0] data_key(input int t, input int block);
    logic [31:0] key;
    for (int i = 0; i < 32; i++)
      key[31 - i] = tx_symbol[t][data_first(block) + i];
    return key;
  endfunction

  // Preamble 1100, mark, then data in runs of RUN_MIN to RUN_MAX symbols. A
  // last run cut to one symbol takes the level before it.
  function automatic void build_tape();
    logic [31:0] state;
    int          offset;
    int          length;
    bit          level;
    for (int t = 0; t < TRACKS; t++) begin
      state = 32'h6A09_E667 ^ (32'h9E37_79B9 * (t + 1)) ^ seed;
      for (int n = 0; n < TAPE_LEN; n++) begin
        offset = (n - LEAD_LEN) % BLOCK_SPAN;
        if (n < LEAD_LEN || offset < PREAMBLE_LEN)
          tx_symbol[t][n] = (n % 4) < 2;
        else if (offset < PREAMBLE_LEN + MARK_LEN)
          tx_symbol[t][n] = SYNC_MARK[31 - (offset - PREAMBLE_LEN)];
      end
      for (int b = 0; b < TAPE_BLOCKS; b++) begin
        state = xorshift(state);
        level = state[7];
        for (int n = data_first(b); n <= data_last(b); n += length) begin
          state = xorshift(state);
          length = RUN_MIN + int'(state[30:8] % (RUN_MAX - RUN_MIN + 1));
          for (int i = n; i < n + length && i <= data_last(b); i++)
            tx_symbol[t][i] = (i == data_last(b) && i == n) ? ~level : level;
          level = ~level;
        end
      end
      for (int b = 0; b < TAPE_BLOCKS; b++)
        for (int a = 0; a < b; a++)
          if (data_key(t, a) == data_key(t, b))
            fail($sformatf("track %0d blocks %0d and %0d start with the same 32 symbols", t, a, b));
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
    level = $rtoi($floor(amplitude * sum + real'(noise_state[1:0]) * 0.25 + 0.125));
    if (level > 127)
      level = 127;
    if (level < -128)
      level = -128;
    return level[7:0];
  endfunction

  // Cycle in which each track's last data symbol of a block reaches the pins
  longint data_end_cycle [TRACKS][TAPE_BLOCKS];
  int     blocks_in      [TRACKS];

  // Samples change on the falling edge, away from the clock root edge
  always @(negedge clk_smp) begin
    for (int t = 0; t < TRACKS; t++) begin
      if (t < 8)
        smp_w_data[8 * t +: 8] = track_sample(t);
      else
        smp_e_data[8 * (t - 8) +: 8] = track_sample(t);
      if (blocks_in[t] < TAPE_BLOCKS && track_position(t) >= real'(data_last(blocks_in[t]))) begin
        data_end_cycle[t][blocks_in[t]] = smp_cycle;
        blocks_in[t]++;
      end
    end
    tape_phase += 1.0;
  end

  // ==========================================================================
  // Block error sums from the detector ports
  // ==========================================================================

  // Error of the timing-error detector for an interpolant and the one before
  function automatic int ted_error(input logic [7:0] last, input logic [7:0] now);
    int last_value;
    int now_value;
    last_value = int'($signed(last));
    now_value = int'($signed(now));
    return (last_value >= 0 ? now_value : -now_value) - (now_value >= 0 ? last_value : -last_value);
  endfunction

  // The block result is the sum over the data interpolants, shifted right by 6
  function automatic logic [15:0] block_result(input int sum);
    return 16'(sum >>> 6);
  endfunction

  logic [31:0] history    [TRACKS];
  logic [7:0]  last_y     [TRACKS];
  bit          in_data    [TRACKS];
  int          data_count [TRACKS];
  int          data_sum   [TRACKS];
  logic [31:0] head       [TRACKS];
  logic [15:0] rx_result  [TRACKS][TAPE_BLOCKS];
  bit          rx_done    [TRACKS][TAPE_BLOCKS];

  function automatic int block_of_key(input int t, input logic [31:0] key);
    for (int b = 0; b < TAPE_BLOCKS; b++)
      if (data_key(t, b) == key)
        return b;
    return -1;
  endfunction

  // Data follow the mark, and a recentre repeats only preamble symbols, so
  // every data interpolant and the one before it come through in order.
  function automatic void take_symbol(input int t, input logic [7:0] y);
    int block;
    history[t] = {history[t][30:0], ~y[7]};
    if (in_data[t]) begin
      data_sum[t] += ted_error(last_y[t], y);
      data_count[t]++;
      if (data_count[t] <= 32)
        head[t] = {head[t][30:0], ~y[7]};
      if (data_count[t] == BLK_LEN) begin
        in_data[t] = 1'b0;
        block = block_of_key(t, head[t]);
        if (block >= 0) begin
          rx_result[t][block] = block_result(data_sum[t]);
          rx_done[t][block] = 1'b1;
          check_solve(block);
`ifdef PARTITION_PINS
          check_pin(t, block);
`endif
        end
      end
    end else if (history[t] == SYNC_MARK) begin
      in_data[t] = 1'b1;
      data_count[t] = 0;
      data_sum[t] = 0;
    end
    last_y[t] = y;
  endfunction

  // Ready is held high, so a word offered at the falling edge is taken at
  // the next rising edge
  function automatic void take_word(input int port, input logic [63:0] word);
    for (int k = 0; k < 4; k++) begin
      take_symbol(4 * port + k, word[16 * k +: 8]);
      take_symbol(4 * port + k, word[16 * k + 8 +: 8]);
    end
  endfunction

  always @(negedge det_w_clk) begin
    if (released && det_w_valid[0])
      take_word(0, det_w_data[63:0]);
    if (released && det_w_valid[1])
      take_word(1, det_w_data[127:64]);
  end

  always @(negedge det_e_clk) begin
    if (released && det_e_valid[0])
      take_word(2, det_e_data[63:0]);
    if (released && det_e_valid[1])
      take_word(3, det_e_data[127:64]);
  end

  // ==========================================================================
  // Skew fit against the block results
  // ==========================================================================

  // Line fit over the sixteen tracks, divisions rounded to nearest and
  // saturated, then the gain entry for BLK_LEN, as in the solver
  localparam int DETECTOR_GAIN = 67;
  localparam int GAIN_EIGHTHS  = 5;

  // The sign is bit 31 of the numerator, as in solver_div, also for the
  // 36-bit numerator of the intercept.
  function automatic logic [14:0] divide(input longint numerator, input longint denominator, output bit negative,
                                         input int sign_bit);
    longint magnitude;
    longint rounded;
    negative = numerator[sign_bit];
    magnitude = numerator < 0 ? -numerator : numerator;
    rounded = magnitude + denominator / 2;
    if (rounded >= denominator * 32768)
      return 15'h7FFF;
    return 15'(rounded / denominator);
  endfunction

  function automatic logic [15:0] scale(input logic [14:0] magnitude, input bit negative);
    longint entry;
    longint product;
    longint rounded;
    int     mantissa;
    int     shift;
    shift = BLK_LEN >= 2048 ? 2 : BLK_LEN >= 1024 ? 1 : 0;
    mantissa = (BLK_LEN >> (3 + shift)) % 64;
    entry = (GAIN_EIGHTHS * (longint'(1) << 22) / (DETECTOR_GAIN * (64 + mantissa)) + 1) / 2;
    product = longint'(magnitude) * entry + (longint'(256) << shift);
    rounded = product >> (9 + shift);
    if (rounded > 32767)
      rounded = 32767;
    return negative ? 16'(-rounded) : 16'(rounded);
  endfunction

  logic [15:0] fit_offset_step [TAPE_BLOCKS];
  logic [15:0] fit_slope_step  [TAPE_BLOCKS];
  int          solves_seen     [TAPE_BLOCKS];
  bit          solve_judged    [TAPE_BLOCKS];
  int          solves_judged   = 0;
  int          fits_moved      = 0;

  function automatic void check_solve(input int block);
    longint sy;
    longint sxy;
    longint numerator_a;
    longint numerator_b;
    logic [14:0] magnitude_a;
    logic [14:0] magnitude_b;
    bit     negative_a;
    bit     negative_b;
    logic [15:0] offset_step;
    logic [15:0] slope_step;
    if (solves_seen[block] != 1 || solve_judged[block])
      return;
    for (int t = 0; t < TRACKS; t++)
      if (!rx_done[t][block])
        return;
    solve_judged[block] = 1'b1;
    solves_judged++;
    sy = 0;
    sxy = 0;
    for (int t = 0; t < TRACKS; t++) begin
      sy += longint'($signed(rx_result[t][block]));
      sxy += longint'(t) * longint'($signed(rx_result[t][block]));
    end

    // Every track ends each block within the round, so all sixteen are
    // fitted: n 16, Sx 120, n * Sxx - Sx^2 = 5440
    numerator_a = sy * 14400 - sxy * 1920;
    numerator_b = 64'($signed(29'(sxy * 16 - sy * 120)));
    magnitude_a = divide(numerator_a, 16 * 5440, negative_a, 31);
    magnitude_b = divide(numerator_b, 5440, negative_b, 31);
    offset_step = scale(magnitude_a, negative_a);
    slope_step = scale(magnitude_b, negative_b);
    if (offset_step != 16'h0000 || slope_step != 16'h0000)
      fits_moved++;
    if (offset_step != fit_offset_step[block] || slope_step != fit_slope_step[block])
      fail($sformatf("solve of block %0d: offset step 0x%04h and slope step 0x%04h, the block results give 0x%04h and 0x%04h",
                     block, fit_offset_step[block], fit_slope_step[block], offset_step, slope_step));
  endfunction

  // A solve belongs to the last block that every track has ended
  logic [15:0] srv_offset_last = '0;
  logic [15:0] srv_slope_last  = '0;

  always @(negedge srv_clk) begin
    int block;
    if (released && srv_update) begin
      block = TAPE_BLOCKS;
      for (int t = 0; t < TRACKS; t++)
        if (blocks_in[t] < block)
          block = blocks_in[t];
      block--;
      if (block >= 0) begin
        solves_seen[block]++;
        fit_offset_step[block] = srv_offset - srv_offset_last;
        fit_slope_step[block] = srv_slope - srv_slope_last;
        check_solve(block);
      end
      srv_offset_last = srv_offset;
      srv_slope_last = srv_slope;
    end
  end

`ifdef PARTITION_PINS
  // ==========================================================================
  // Partition pins blk_err and blk_done
  // ==========================================================================

  // A unit check of blk_err.sv through the partition pins, which are nets of
  // mtr_top. Only the partition's configuration defines PARTITION_PINS: its
  // mutant check keeps mtr_top as written around a flat, mutated mtr_quad,
  // while the top's check flattens mtr_top, leaving no net to name.
  //
  // In run pins the rate is 1.00 and every symbol centre lies half a sample
  // from the sample instants, so from block 2 on the result is loaded 17
  // cycles after the last data sample reaches the pins. The pin takes it at
  // the next clk_qtr edge, 1 to 4 cycles later.
  localparam int PIN_LAG_MIN = 18;
  localparam int PIN_LAG_MAX = 21;

  logic [15:0]  pin_result [TRACKS][TAPE_BLOCKS];
  bit           pin_done   [TRACKS][TAPE_BLOCKS];
  logic [255:0] pin_last   = '0;
  logic [15:0]  done_last  = '0;
  int           pins_judged = 0;
  int           lags_judged = 0;

  function automatic void check_pin(input int t, input int block);
    if (!pin_done[t][block] || !rx_done[t][block])
      return;
    pins_judged++;
    if (pin_result[t][block] != rx_result[t][block])
      fail($sformatf("track %0d block %0d: blk_err 0x%04h, the data interpolants give 0x%04h",
                     t, block, pin_result[t][block], rx_result[t][block]));
  endfunction

  always @(negedge clk_smp) begin
    int     block;
    longint lag;
    if (released) begin
      for (int t = 0; t < TRACKS; t++) begin
        block = blocks_in[t] - 1;
        if (test_name == "pins" && block >= 2 && dut.blk_err[16 * t +: 16] != pin_last[16 * t +: 16]) begin
          lag = smp_cycle - data_end_cycle[t][block];
          lags_judged++;
          if (lag < PIN_LAG_MIN || lag > PIN_LAG_MAX)
            fail($sformatf("track %0d block %0d: blk_err changed %0d cycles after the last data sample, %0d to %0d expected",
                           t, block, lag, PIN_LAG_MIN, PIN_LAG_MAX));
        end
        if (block >= 0 && dut.blk_done[t] != done_last[t]) begin
          pin_result[t][block] = dut.blk_err[16 * t +: 16];
          pin_done[t][block] = 1'b1;
          check_pin(t, block);
        end
      end
    end
    pin_last = dut.blk_err;
    done_last = dut.blk_done;
  end
`endif

  // ==========================================================================
  // Skew across the head
  // ==========================================================================

  int whole_skew [TRACKS];

  // Fraction of each symbol centre: 0.5 plus a line from -slope at track 0
  // to +slope at track 15
  function automatic void set_line(input real slope);
    for (int t = 0; t < TRACKS; t++)
      delay[t] = real'(whole_skew[t]) + 0.5 + slope * (real'(t) - 7.5) / 7.5;
  endfunction

  task automatic wait_block(input int block);
    for (int t = 0; t < TRACKS; t++)
      wait (blocks_in[t] > block);
  endtask

  // The line turns over every two blocks, in the preamble of every track,
  // so the first block after each turn gives every track a large error.
  task automatic run_fit();
    for (int block = 1; block < TAPE_BLOCKS - 1; block++) begin
      wait_block(block);
      repeat (10) @(posedge clk_smp);
      #1.001;
      set_line((block / 2) % 2 == 0 ? 0.15 : -0.15);
    end
    wait_block(TAPE_BLOCKS - 1);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "pins";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", smp_period))
      smp_period = 5.5556;
    for (int t = 0; t < TRACKS; t++) begin
      history[t] = '0;
      last_y[t] = '0;
      in_data[t] = 1'b0;
      data_count[t] = 0;
      data_sum[t] = 0;
      head[t] = '0;
      blocks_in[t] = 0;
      for (int b = 0; b < TAPE_BLOCKS; b++) begin
        rx_done[t][b] = 1'b0;
        rx_result[t][b] = '0;
        data_end_cycle[t][b] = 0;
`ifdef PARTITION_PINS
        pin_done[t][b] = 1'b0;
        pin_result[t][b] = '0;
`endif
      end
    end
    for (int b = 0; b < TAPE_BLOCKS; b++) begin
      solves_seen[b] = 0;
      solve_judged[b] = 1'b0;
      fit_offset_step[b] = '0;
      fit_slope_step[b] = '0;
    end
    build_tape();
    build_pulse();

    // Whole skews within +-20 samples, every symbol centre half a sample
    // from the sample instants
    noise_state = xorshift(noise_state ^ seed);
    for (int t = 0; t < TRACKS; t++) begin
      noise_state = xorshift(noise_state);
      whole_skew[t] = int'(noise_state[15:0] % 41) - 20;
    end
    set_line(0.0);
    cycle_limit = LEAD_LEN + TAPE_BLOCKS * BLOCK_SPAN + 2000;
    $display("run seed %0d, clk_smp period %0.4f ns, BLK_LEN %0d", seed, smp_period, BLK_LEN);
    fork
      run_smp_clock();
      run_bus_clock();
    join_none

    // Both resets fall once the release flip-flops have taken div_run
    repeat (8) @(posedge clk_smp);
    #1.001;
    rst_n = 1'b0;
    bus_rst_n = 1'b0;
    repeat (20) @(posedge clk_smp);
    #1.001;
    rst_n = 1'b1;
    bus_rst_n = 1'b1;
    released = 1'b1;

    case (test_name)
      "pins": wait_block(TAPE_BLOCKS - 1);
      "fit":  run_fit();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    // Last block out through the deskew FIFO
    repeat (200) @(posedge clk_smp);

    $display("%0d solves judged, %0d of them move the fit", solves_judged, fits_moved);
    if (solves_judged < SOLVES_MIN)
      fail($sformatf("only %0d solves judged, at least %0d required", solves_judged, SOLVES_MIN));
    if (test_name == "fit" && fits_moved < SOLVES_MIN)
      fail($sformatf("only %0d solves move the fit, at least %0d required", fits_moved, SOLVES_MIN));
`ifdef PARTITION_PINS
    $display("%0d block results and %0d changes of blk_err judged", pins_judged, lags_judged);
    if (pins_judged < SOLVES_MIN * TRACKS || (test_name == "pins" && lags_judged < SOLVES_MIN * TRACKS))
      fail("too few block results judged at the partition pins");
`endif
    finish_bench();
  end

endmodule
