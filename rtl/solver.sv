// ============================================================================
// solver.sv
// Block-error capture, skew line fit and track offsets
// ============================================================================

module solver (
  input  logic         clk_qtr,
  input  logic         rst_qtr_n,
  input  logic [255:0] blk_err,
  input  logic [15:0]  blk_drop,
  input  logic [15:0]  blk_done,
  input  logic [15:0]  trk_lock,
  input  logic [15:0]  cfg_track_en,
  input  logic         cfg_solver_en,
  input  logic [15:0]  cfg_slope_thr,
  input  logic [11:0]  cfg_off_clamp,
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
  // Sequence steps, counted in clk_qtr cycles from the capture
  // ==========================================================================

  localparam logic [4:0] STEP_TOO_FEW = 5'd2;
  localparam logic [4:0] STEP_DIVIDE  = 5'd6;
  localparam logic [4:0] STEP_RESULT  = 5'd11;
  localparam logic [4:0] STEP_GROUP   = 5'd12;
  localparam logic [4:0] STEP_REQUEST = 5'd16;
  localparam logic [4:0] STEP_WAIT    = 5'd17;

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

  // The round's close is registered, and the errors are taken one cycle
  // later, so the 256 enables start at a flip-flop. A fitted track ended its
  // block at least 600 symbols before its next block end, so its error is
  // still the one of this round. Left-out tracks are captured as zero, and
  // every stage below runs freely from these registers, which hold until
  // the next capture.
  logic               capture;
  logic signed [15:0] error [16];
  logic        [15:0] mask;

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

  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      for (int t = 0; t < 16; t++) begin
        error[t] <= '0;
      end
    end else if (capture) begin
      for (int t = 0; t < 16; t++) begin
        error[t] <= mask[t] ? blk_err[16*t +: 16] : 16'd0;
      end
    end
  end

  // ==========================================================================
  // Partial sums by track-number bit
  // ==========================================================================

  logic signed [18:0] sum_even;
  logic signed [18:0] sum_bit [4];
  logic        [4:0]  n;
  logic        [6:0]  sx;
  logic        [10:0] sxx;
  logic signed [18:0] sum_even_next;
  logic signed [18:0] sum_bit_next [4];
  logic        [4:0]  n_next;
  logic        [6:0]  sx_next;
  logic        [10:0] sxx_next;

  always_comb begin
    sum_even_next = '0;
    for (int b = 0; b < 4; b++) begin
      sum_bit_next[b] = '0;
    end
    n_next   = '0;
    sx_next  = '0;
    sxx_next = '0;
    for (int t = 0; t < 16; t++) begin
      if (t % 2 == 0) begin
        sum_even_next = sum_even_next + 19'(error[t]);
      end
      for (int b = 0; b < 4; b++) begin
        if (((t >> b) & 1) == 1) begin
          sum_bit_next[b] = sum_bit_next[b] + 19'(error[t]);
        end
      end
      n_next   = n_next + 5'(mask[t]);
      sx_next  = sx_next + (mask[t] ? 7'(t) : 7'd0);
      sxx_next = sxx_next + (mask[t] ? 11'(t * t) : 11'd0);
    end
  end

  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      sum_even <= '0;
      for (int b = 0; b < 4; b++) begin
        sum_bit[b] <= '0;
      end
      n   <= '0;
      sx  <= '0;
      sxx <= '0;
    end else begin
      sum_even <= sum_even_next;
      for (int b = 0; b < 4; b++) begin
        sum_bit[b] <= sum_bit_next[b];
      end
      n   <= n_next;
      sx  <= sx_next;
      sxx <= sxx_next;
    end
  end

  // ==========================================================================
  // Sums and denominator
  // ==========================================================================

  logic signed [19:0] sy;
  logic signed [22:0] sxy;
  logic        [12:0] d;
  logic        [15:0] n_sxx;
  logic        [13:0] sx_squared;

  assign n_sxx      = n * sxx;
  assign sx_squared = sx * sx;

  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      sy  <= '0;
      sxy <= '0;
      d   <= '0;
    end else begin
      sy  <= 20'(sum_even) + 20'(sum_bit[0]);
      sxy <= 23'(sum_bit[0]) + (23'(sum_bit[1]) <<< 1) + (23'(sum_bit[2]) <<< 2) + (23'(sum_bit[3]) <<< 3);
      d   <= 13'(n_sxx - 16'(sx_squared));
    end
  end

  // ==========================================================================
  // Numerator products and threshold
  // ==========================================================================

  logic signed [27:0] n_sxy;
  logic signed [26:0] sx_sy;
  logic signed [30:0] sy_sxx;
  logic signed [29:0] sx_sxy;
  logic               held;

  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      n_sxy  <= '0;
      sx_sy  <= '0;
      sy_sxx <= '0;
      sx_sxy <= '0;
      held   <= 1'b0;
    end else begin
      n_sxy  <= sxy * $signed({1'b0, n});
      sx_sy  <= sy * $signed({1'b0, sx});
      sy_sxx <= sy * $signed({1'b0, sxx});
      sx_sxy <= sxy * $signed({1'b0, sx});
      held   <= {3'd0, d} < cfg_slope_thr;
    end
  end

  // ==========================================================================
  // Numerators
  // ==========================================================================

  logic signed [31:0] numerator_a;
  logic signed [28:0] numerator_b;

  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      numerator_a <= '0;
      numerator_b <= '0;
    end else begin
      numerator_a <= 32'(sy_sxx) - 32'(sx_sxy);
      numerator_b <= 29'(n_sxy) - 29'(sx_sy);
    end
  end

  // ==========================================================================
  // Divisions
  // ==========================================================================

  // With the slope held, the intercept is the mean error alone.
  logic               divide;
  logic signed [15:0] quotient_a;
  logic signed [15:0] quotient_b;

  assign divide = count == STEP_DIVIDE;

  solver_div u_div_a (
    .clk_qtr     (clk_qtr),
    .rst_qtr_n   (rst_qtr_n),
    .start       (divide),
    .numerator   (held ? 32'(sy) : numerator_a),
    .denominator (held ? 13'(n) : d),
    .quotient    (quotient_a)
  );

  solver_div u_div_b (
    .clk_qtr     (clk_qtr),
    .rst_qtr_n   (rst_qtr_n),
    .start       (divide),
    .numerator   (32'(numerator_b)),
    .denominator (d),
    .quotient    (quotient_b)
  );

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
      for (int t = 0; t < 16; t++) begin
        offset[t] <= '0;
      end
    end else if (count == STEP_RESULT) begin
      line  <= 21'(quotient_a);
      slope <= held ? 16'sd0 : quotient_b;
    end else if (write) begin
      line <= line + (21'(slope) <<< 2);
      for (int j = 0; j < 4; j++) begin
        offset[4*group + j] <= offset[4*group + j] + offset_step[j];
      end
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
