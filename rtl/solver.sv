// ============================================================================
// solver.sv
// Block-error capture, skew line fit and track offsets
// ============================================================================

module solver (
  input  logic         clk_qtr,
  input  logic         rst_qtr_n,
  input  logic         scan_en,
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
  input  logic         apply_ack,
  output logic         srv_update,
  output logic [15:0]  fit_offset,
  output logic [15:0]  fit_slope,
  output logic [7:0]   solve_count,
  output logic         slope_held,
  output logic         too_few
);

  // ==========================================================================
  // Sequence steps, counted in clk_qtr cycles from the round's close
  // ==========================================================================

  localparam logic [4:0] STEP_TOO_FEW   = 5'd2;
  localparam logic [4:0] STEP_SUM_LAST  = 5'd4;
  localparam logic [4:0] STEP_NUMERATOR = 5'd5;
  localparam logic [4:0] STEP_DIVIDE    = 5'd7;
  localparam logic [4:0] STEP_RESULT    = 5'd12;
  localparam logic [4:0] STEP_GROUP     = 5'd13;
  localparam logic [4:0] STEP_REQUEST   = 5'd17;
  localparam logic [4:0] STEP_WAIT      = 5'd18;

  logic [4:0] count;

  // ==========================================================================
  // Round of block ends
  // ==========================================================================

  // A round closes when every enabled, locked track has ended its block, or
  // 128 cycles (512 samples) after the first block end. That covers the
  // 480-sample skew and stays below the shortest block period, so no track
  // can end two blocks in one round.
  logic [15:0] done_last;
  logic [15:0] seen;
  logic [6:0]  timer;
  logic [15:0] toggle;
  logic [15:0] seen_all;
  logic [15:0] expected;
  logic [15:0] fitted;
  logic        round_open;
  logic        all_in;
  logic        timeout;
  logic        close;

  assign toggle     = (blk_done ^ done_last) & cfg_track_en;
  assign seen_all   = seen | toggle;
  assign expected   = cfg_track_en & trk_lock;
  assign round_open = |seen;
  assign all_in     = (|seen_all) && ((expected & ~seen_all) == 16'd0);
  assign timeout    = round_open && (timer == 7'd127);
  assign close      = cfg_solver_en && (count == 5'd0) && (all_in || timeout);
  assign fitted     = seen_all & cfg_track_en & ~blk_drop;

  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      done_last <= '0;
      seen      <= '0;
      timer     <= '0;
    end else begin
      done_last <= blk_done;
      if (!cfg_solver_en || close) begin
        seen  <= '0;
        timer <= '0;
      end else begin
        seen <= seen_all;
        if (!round_open) begin
          timer <= '0;
        end else if (timer != 7'd127) begin
          timer <= timer + 7'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Capture
  // ==========================================================================

  // The round's close is registered with the fitted set, and the errors are
  // taken on the next edge, so the capture enable starts at a flip-flop. A
  // fitted track does not end another block for 600 symbols, so its error is
  // still the one of this round. Left-out tracks are taken as zero.
  logic               capture;
  logic        [15:0] mask;
  logic signed [15:0] pin_error [16];

  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      capture <= 1'b0;
      mask    <= '0;
    end else begin
      capture <= close;
      if (close) begin
        mask <= fitted;
      end
    end
  end

  for (genvar t = 0; t < 16; t++) begin : g_pin
    assign pin_error[t] = mask[t] ? blk_err[16*t +: 16] : 16'd0;
  end

  // Tracks 12 to 15 go into the sums on the capture edge. The other three
  // groups wait in a queue, tracks 8 to 11 at its head.
  logic signed [15:0] queue [3][4];

  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      for (int g = 0; g < 3; g++) begin
        for (int j = 0; j < 4; j++) begin
          queue[g][j] <= '0;
        end
      end
    end else if (capture) begin
      for (int g = 0; g < 3; g++) begin
        for (int j = 0; j < 4; j++) begin
          queue[g][j] <= pin_error[8 - 4*g + j];
        end
      end
    end else begin
      queue[0] <= queue[1];
      queue[1] <= queue[2];
    end
  end

  // ==========================================================================
  // Counts from the fitted set
  // ==========================================================================

  logic [4:0]  n;
  logic [6:0]  sx;
  logic [10:0] sxx;
  logic [4:0]  n_next;
  logic [6:0]  sx_next;
  logic [10:0] sxx_next;
  logic [12:0] d;
  logic [16:0] n_d;
  logic [10:0] n_sx;
  logic [15:0] n_sxx;
  logic [13:0] sx_squared;
  logic        held;

  always_comb begin
    n_next   = '0;
    sx_next  = '0;
    sxx_next = '0;
    for (int t = 0; t < 16; t++) begin
      n_next   = n_next + 5'(mask[t]);
      sx_next  = sx_next + (mask[t] ? 7'(t) : 7'd0);
      sxx_next = sxx_next + (mask[t] ? 11'(t * t) : 11'd0);
    end
  end

  assign n_sxx      = n * sxx;
  assign sx_squared = sx * sx;

  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      n    <= '0;
      sx   <= '0;
      sxx  <= '0;
      d    <= '0;
      n_d  <= '0;
      n_sx <= '0;
      held <= 1'b0;
    end else begin
      n    <= n_next;
      sx   <= sx_next;
      sxx  <= sxx_next;
      d    <= 13'(n_sxx - 16'(sx_squared));
      n_d  <= n * d;
      n_sx <= n * sx;
      held <= {3'd0, d} < cfg_slope_thr;
    end
  end

  // ==========================================================================
  // Error sums, four tracks per cycle
  // ==========================================================================

  // Groups arrive from tracks 12-15 down to 0-3. Adding four times the
  // running Sy to Sxy before each group weights group g by 4g, so no
  // multiplier is needed.
  logic signed [15:0] lane_error [4];
  logic signed [16:0] pair_odd;
  logic signed [16:0] pair_even;
  logic signed [16:0] pair_high;
  logic signed [17:0] quad;
  logic signed [19:0] local_sum;
  logic signed [19:0] sy;
  logic signed [22:0] sxy;
  logic signed [19:0] sy_base;
  logic signed [22:0] sxy_base;
  logic               summing;

  for (genvar j = 0; j < 4; j++) begin : g_lane
    assign lane_error[j] = capture ? pin_error[12 + j] : queue[0][j];
  end

  assign pair_odd  = 17'(lane_error[1]) + 17'(lane_error[3]);
  assign pair_even = 17'(lane_error[0]) + 17'(lane_error[2]);
  assign pair_high = 17'(lane_error[2]) + 17'(lane_error[3]);
  assign quad      = 18'(pair_odd) + 18'(pair_even);
  assign local_sum = 20'(pair_odd) + (20'(pair_high) <<< 1);
  assign sy_base   = capture ? 20'sd0 : sy;
  assign sxy_base  = capture ? 23'sd0 : sxy + (23'(sy) <<< 2);
  assign summing   = capture || (count >= 5'd2 && count <= STEP_SUM_LAST);

  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      sy  <= '0;
      sxy <= '0;
    end else if (summing) begin
      sy  <= sy_base + 20'(quad);
      sxy <= sxy_base + 23'(local_sum);
    end
  end

  // ==========================================================================
  // Numerators
  // ==========================================================================

  // The intercept pivots the line about the fitted tracks' mean position,
  // -b * Sx / n, so a solve leaves the mean timing of the fitted tracks to
  // the velocity loop. A common correction here would integrate the loop's
  // lag in a speed ramp and pull it out of lock. Two multipliers serve both
  // numerators, the intercept's in the first cycle and the slope's in the
  // second.
  logic               first;
  logic        [13:0] sy_factor;
  logic        [10:0] sxy_factor;
  logic signed [34:0] sy_product;
  logic signed [34:0] sxy_product;
  logic signed [35:0] numerator_a;
  logic signed [28:0] numerator_b;

  assign first       = count == STEP_NUMERATOR;
  assign sy_factor   = first ? sx_squared : 14'(sx);
  assign sxy_factor  = first ? n_sx : 11'(n);
  assign sy_product  = sy * $signed({1'b0, sy_factor});
  assign sxy_product = sxy * $signed({1'b0, sxy_factor});

  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      numerator_a <= '0;
      numerator_b <= '0;
    end else begin
      if (first) begin
        numerator_a <= 36'(sy_product) - 36'(sxy_product);
      end
      numerator_b <= 29'(sxy_product) - 29'(sy_product);
    end
  end

  // ==========================================================================
  // Divisions
  // ==========================================================================

  // With the slope held, both results are zero and the offsets stay.
  logic        divide;
  logic [14:0] magnitude_a;
  logic [14:0] magnitude_b;
  logic        negative_a;
  logic        negative_b;

  assign divide = count == STEP_DIVIDE;

  solver_div #(
    .NUM_BITS (36),
    .DEN_BITS (17)
  ) u_div_a (
    .clk_qtr     (clk_qtr),
    .rst_qtr_n   (rst_qtr_n),
    .start       (divide),
    .numerator   (numerator_a),
    .denominator (n_d),
    .magnitude   (magnitude_a),
    .negative    (negative_a)
  );

  solver_div #(
    .NUM_BITS (32),
    .DEN_BITS (13)
  ) u_div_b (
    .clk_qtr     (clk_qtr),
    .rst_qtr_n   (rst_qtr_n),
    .start       (divide),
    .numerator   (32'(numerator_b)),
    .denominator (d),
    .magnitude   (magnitude_b),
    .negative    (negative_b)
  );

  // ==========================================================================
  // Correction scale
  // ==========================================================================

  // A block error counts (sum of e) >> 6 over BLK_LEN symbols, and the
  // detector gives DETECTOR_GAIN counts per sample on run-limited data at an
  // amplitude of 48, so one count is 2^18 / (DETECTOR_GAIN * BLK_LEN) in
  // offset units. The entry holds that factor times 5/8 at 2^9 for the bottom
  // of the BLK_LEN bucket given by the six bits below the leading one, so the
  // gain lies within +1.6% of 5/8 at that amplitude. It is taken with the
  // round.
  localparam int DETECTOR_GAIN = 67;
  localparam int GAIN_EIGHTHS  = 5;

  function automatic logic [767:0] reciprocal_table();
    for (int m = 0; m < 64; m++) begin
      reciprocal_table[12*m +: 12] = 12'((GAIN_EIGHTHS * (1 << 22) / (DETECTOR_GAIN * (64 + m)) + 1) / 2);
    end
  endfunction

  localparam logic [767:0] RECIPROCAL = reciprocal_table();

  logic [1:0]  exponent_next;
  logic [5:0]  mantissa;
  logic [11:0] entry;
  logic [1:0]  exponent;

  always_comb begin
    if (cfg_blk_len[11]) begin
      exponent_next = 2'd2;
      mantissa      = cfg_blk_len[10:5];
    end else if (cfg_blk_len[10]) begin
      exponent_next = 2'd1;
      mantissa      = cfg_blk_len[9:4];
    end else if (cfg_blk_len[9]) begin
      exponent_next = 2'd0;
      mantissa      = cfg_blk_len[8:3];
    end else begin
      exponent_next = 2'd0;
      mantissa      = 6'd0;
    end
  end

  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      entry    <= '0;
      exponent <= '0;
    end else if (close) begin
      entry    <= RECIPROCAL[12*mantissa +: 12];
      exponent <= exponent_next;
    end
  end

  // Rounded magnitude times the entry, saturated, then the sign
  function automatic logic signed [15:0] scaled(logic [14:0] magnitude, logic negative, logic [11:0] factor,
                                                logic [1:0] shift);
    logic [27:0] product;
    logic [17:0] rounded;
    logic [14:0] limited;
    product = 28'(magnitude) * 28'(factor) + (28'd256 << shift);
    rounded = 18'(product >> (5'd9 + 5'(shift)));
    limited = (rounded > 18'h07FFF) ? 15'h7FFF : rounded[14:0];
    return negative ? -$signed({1'b0, limited}) : $signed({1'b0, limited});
  endfunction

  logic signed [15:0] quotient_a;
  logic signed [15:0] quotient_b;

  assign quotient_a = scaled(magnitude_a, negative_a, entry, exponent);
  assign quotient_b = scaled(magnitude_b, negative_b, entry, exponent);

  // ==========================================================================
  // Offsets, four tracks per cycle
  // ==========================================================================

  logic signed [20:0] line;
  logic signed [15:0] slope;
  logic        [11:0] limit;
  logic        [1:0]  group;
  logic               write;
  logic signed [20:0] lane   [4];
  logic signed [15:0] offset_step [4];
  logic        [15:0] offset [16];

  assign limit = (cfg_off_clamp > 12'h0BFF) ? 12'h0BFF : cfg_off_clamp;
  assign group = 2'(count - STEP_GROUP);
  assign write = (count >= STEP_GROUP) && (count < STEP_REQUEST);

  always_comb begin
    lane[0] = line;
    lane[1] = line + 21'(slope);
    lane[2] = line + (21'(slope) <<< 1);
    lane[3] = lane[2] + 21'(slope);
    for (int j = 0; j < 4; j++) begin
      if (lane[j] > $signed({9'd0, limit})) begin
        offset_step[j] = $signed({4'd0, limit});
      end else if (lane[j] < -$signed({9'd0, limit})) begin
        offset_step[j] = -$signed({4'd0, limit});
      end else begin
        offset_step[j] = lane[j][15:0];
      end
    end
  end

  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      line  <= '0;
      slope <= '0;
    end else if (count == STEP_RESULT) begin
      line  <= held ? 21'sd0 : 21'(quotient_a);
      slope <= held ? 16'sd0 : quotient_b;
    end else if (write) begin
      line <= line + (21'(slope) <<< 2);
    end
  end

  // Each group of four offsets is clocked only in its own write step,
  // which comes once a solve.
  for (genvar g = 0; g < 4; g++) begin : g_group
    logic clk_group;

    clk_gate u_cg_offset (
      .clk_in      (clk_qtr),
      .enable      (write && (group == 2'(g))),
      .test_enable (scan_en),
      .clk_out     (clk_group)
    );

    logic [15:0] held_offset [4];

    always_ff @(posedge clk_group or negedge rst_qtr_n) begin
      if (!rst_qtr_n) begin
        for (int j = 0; j < 4; j++) begin
          held_offset[j] <= '0;
        end
      end else begin
        for (int j = 0; j < 4; j++) begin
          held_offset[j] <= held_offset[j] + offset_step[j];
        end
      end
    end

    for (genvar j = 0; j < 4; j++) begin : g_lane
      assign offset[4*g + j] = held_offset[j];
    end
  end

  for (genvar t = 0; t < 16; t++) begin : g_off
    assign off_data[16*t +: 16] = offset[t];
  end

  // ==========================================================================
  // Sequence, apply handshake and results
  // ==========================================================================

  logic [15:0] next_offset;
  logic [15:0] next_slope;
  logic        ack_last;
  logic        update;

  assign update = (count == STEP_WAIT) && (apply_ack != ack_last);

  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      count       <= '0;
      apply_req   <= 1'b0;
      ack_last    <= 1'b0;
      srv_update  <= 1'b0;
      next_offset <= '0;
      next_slope  <= '0;
      fit_offset  <= '0;
      fit_slope   <= '0;
      solve_count <= '0;
      slope_held  <= 1'b0;
      too_few     <= 1'b0;
    end else begin
      ack_last   <= apply_ack;
      srv_update <= update;

      if (close) begin
        count <= 5'd1;
      end else if (update) begin
        count <= 5'd0;
      end else if (count == STEP_TOO_FEW && n < 5'd2) begin
        count <= 5'd0;
      end else if (count != 5'd0 && count != STEP_WAIT) begin
        count <= count + 5'd1;
      end

      if (count == STEP_TOO_FEW) begin
        too_few <= n < 5'd2;
      end

      if (count == STEP_GROUP) begin
        next_offset <= fit_offset + line[15:0];
        next_slope  <= fit_slope + slope;
      end

      if (count == STEP_REQUEST) begin
        apply_req <= ~apply_req;
      end

      if (update) begin
        fit_offset  <= next_offset;
        fit_slope   <= next_slope;
        solve_count <= solve_count + 8'd1;
        slope_held  <= held;
      end
    end
  end

endmodule
