// ============================================================================
// dsk_ctrl.sv
// Common deskew start and read cadence of the spine
// ============================================================================

module dsk_ctrl (
  input  logic         clk_half,
  input  logic         rst_half_n,

  input  logic [159:0] dsk_mark,
  input  logic [15:0]  dsk_found,
  input  logic [15:0]  dsk_aligned,
  input  logic [43:0]  dsk_have,
  input  logic [15:0]  trk_en,
  input  logic [15:0]  trk_drop,
  input  logic [15:0]  trk_lock,
  input  logic [11:0]  cfg_blk_len,

  output logic [3:0]   dsk_start,
  output logic [39:0]  dsk_pos,
  output logic [3:0]   dsk_cadence,
  output logic [3:0]   dsk_window
);

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic [159:0] due_q;
  logic [15:0]  found_q;
  logic [15:0]  aligned_q;
  logic [15:0]  en_q;
  logic [15:0]  drop_q;
  logic [15:0]  lock_q;
  logic [11:0]  blk_len_q;

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      due_q     <= '0;
      found_q   <= '0;
      aligned_q <= '0;
      en_q      <= '0;
      drop_q    <= '0;
      lock_q    <= '0;
      blk_len_q <= 12'h400;
    end else begin
      due_q     <= dsk_mark;
      found_q   <= dsk_found;
      aligned_q <= dsk_aligned;
      en_q      <= trk_en;
      drop_q    <= trk_drop;
      lock_q    <= trk_lock;
      blk_len_q <= cfg_blk_len;
    end
  end

  // ==========================================================================
  // Round vote
  // ==========================================================================

  // The round's due is held in vote_due_q, and a candidate in cand_due_q.
  // Each cycle both are counted over the aligned found tracks, and the
  // candidate replaces the held due when more tracks agree with it. The next
  // candidate is the due of the first aligned found track of one partition,
  // the partitions taken in turn, or of the lowest partition with one while
  // no found track agrees with the held due. The candidate is registered so
  // that no path runs from one count through the other. One track's mark of
  // another block, or a false mark, then sets no start.
  logic [15:0] aligned_found;
  logic        any_aligned;
  logic [9:0]  part_due   [4];
  logic [3:0]  part_valid;
  logic [1:0]  vote_turn;
  logic [1:0]  cand_part;
  logic [9:0]  cand_due_q;
  logic [4:0]  cand_count;
  logic [4:0]  held_count;
  logic        take_cand;
  logic [4:0]  expected_aligned;
  logic        all_drop;
  logic [15:0] drop;

  logic        vote_valid;
  logic [9:0]  vote_due_q;

  assign aligned_found = found_q & aligned_q;
  assign any_aligned   = aligned_found != 16'h0000;

  // While every enabled track is in dropout, each is waited for as usual.
  assign all_drop = (en_q & ~drop_q) == 16'h0000;
  assign drop     = all_drop ? 16'h0000 : drop_q;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      part_due[p]   = '0;
      part_valid[p] = aligned_found[4*p +: 4] != 4'b0000;
      for (int k = 3; k >= 0; k--) begin
        if (aligned_found[4*p + k]) begin
          part_due[p] = due_q[10*(4*p + k) +: 10];
        end
      end
    end
  end

  always_comb begin
    expected_aligned = '0;
    cand_count       = '0;
    held_count       = '0;
    for (int t = 0; t < 16; t++) begin
      expected_aligned = expected_aligned + {4'd0, en_q[t] & ~drop[t] & aligned_q[t]};
      cand_count       = cand_count + {4'd0, aligned_found[t] & (due_q[10*t +: 10] == cand_due_q)};
      held_count       = held_count + {4'd0, aligned_found[t] & vote_valid & (due_q[10*t +: 10] == vote_due_q)};
    end
  end

  assign take_cand = cand_count > held_count;

  always_comb begin
    cand_part = vote_turn;
    if (held_count == 5'd0) begin
      cand_part = 2'd3;
      for (int p = 3; p >= 0; p--) begin
        if (part_valid[p]) begin
          cand_part = 2'(p);
        end
      end
    end
  end

  // ==========================================================================
  // Start round
  // ==========================================================================

  logic [9:0]  read_count;
  logic        started;
  logic        reading;
  logic [2:0]  holdoff;
  logic [7:0]  round_age;
  logic        rearm;
  logic        raised;
  logic [7:0]  aligned_age;
  logic        go_q;
  logic        use_vote;
  logic [9:0]  start_due_q;

  logic [15:0] expected;
  logic [15:0] settled;
  logic        all_found;
  logic        round_open;
  logic        close;
  logic        go;

  // A track that is not aligned is waited for even without lock, so that
  // it is aligned by its first mark. No track is locked before that mark.
  assign expected = en_q & ~drop & (lock_q | ~aligned_q);

  // A track that is not aligned is waited for until the round's age reaches
  // BLK_LEN / 2 - 192 cycles, at most 240, or until the writes
  // of an aligned track without a mark have passed the held due by twice
  // that many symbols. An early track's next mark comes at least
  // (BLK_LEN + 96) / 2 - 240 cycles after the block's first mark, so it
  // cannot join the round.
  logic [11:0] blk_len;
  logic [10:0] half_len;
  logic [7:0]  unaligned_wait;

  assign blk_len        = (blk_len_q < 12'd512) ? 12'd512 : blk_len_q;
  assign half_len       = blk_len[11:1] - 11'd192;
  assign unaligned_wait = (half_len > 11'd240) ? 8'd240 : half_len[7:0];

  // An aligned track without a found mark whose writes have passed the
  // round's due by N symbols lies N symbols before a mark of that due. A
  // late or false mark taken once the earliest such track has passed it by
  // SPREAD_LIMIT would hold the reads until that track overflows, and no
  // track within the skew of 480 samples lies that late. During the late
  // window the due is that of the last start, when it was the held due.
  localparam logic [8:0] SPREAD_LIMIT = 9'd480;

    logic [9:0] ref_due;
  logic [8:0] track_passed [16];
  logic [8:0] pair_passed  [8];
  logic [8:0] part_passed  [4];
  logic [8:0] passed_q     [4];
  logic [8:0] passed_low;
  logic [8:0] passed_high;
  logic [8:0] passed_max;
  logic       spread_over;
  logic [7:0] window_left;
  logic       window_open;
  logic       window_vote;

  assign ref_due = window_open ? start_due_q : vote_due_q;

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      logic [9:0] passed;
      passed          = due_q[10*t +: 10] - ref_due;
      track_passed[t] = (aligned_q[t] & ~found_q[t] & ~passed[9]) ? passed[8:0] : 9'd0;
    end
    for (int j = 0; j < 8; j++) begin
      pair_passed[j] = (track_passed[2*j] > track_passed[2*j + 1]) ? track_passed[2*j] : track_passed[2*j + 1];
    end
    for (int p = 0; p < 4; p++) begin
      part_passed[p] = (pair_passed[2*p] > pair_passed[2*p + 1]) ? pair_passed[2*p] : pair_passed[2*p + 1];
    end
  end


  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      for (int p = 0; p < 4; p++) begin
        passed_q[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        passed_q[p] <= part_passed[p];
      end
    end
  end

  assign passed_low  = (passed_q[0] > passed_q[1]) ? passed_q[0] : passed_q[1];
  assign passed_high = (passed_q[2] > passed_q[3]) ? passed_q[2] : passed_q[3];
  assign passed_max  = (passed_low > passed_high) ? passed_low : passed_high;
    assign spread_over = (window_open ? window_vote : vote_valid) & (passed_max >= SPREAD_LIMIT);

  // Against the held due, an aligned track is settled when its mark is due within 8 symbols of it or later, or when,
  // without a mark, its writes have passed it by more than 16 symbols,
  // because its mark of this block can no longer come. A mark due earlier
  // is another block's or false, and the round waits for the track's true
  // mark, which replaces it.
  always_comb begin
    for (int t = 0; t < 16; t++) begin
      logic [9:0] offset;
      logic [9:0] shifted;
      offset  = due_q[10*t +: 10] - vote_due_q;
      shifted = offset + 10'd8;
      if (!aligned_q[t]) begin
        settled[t] = found_q[t] | (vote_valid & ((round_age >= unaligned_wait)
                                               | (passed_max >= {unaligned_wait, 1'b0})));
      end else if (found_q[t]) begin
        settled[t] = vote_valid & (shifted < 10'd520);
      end else begin
        settled[t] = vote_valid & ~offset[9] & (offset > 10'd16);
      end
    end
  end

  // Marks of one block come within 480 samples, 240 cycles, of the round's
  // first mark, and the next block's mark of a track that lies up to
  // BLK_LEN - 388 samples early comes 242 cycles or more after it. The
  // partition takes that first mark 3 cycles before the round opens here,
  // and a start reaches it 6 cycles after the close. ROUND_LIMIT puts the
  // start of a round without an aligned mark, and the end of every late
  // window, 241 cycles after that mark is taken. A round with an aligned
  // mark waits longer for aligned tracks, whose marks of another block are
  // told apart by their due, so a skew of 240 symbols still holds at a
  // lower rate.
  localparam logic [7:0] ROUND_LIMIT   = 8'd235;
  localparam logic [7:0] ALIGNED_LIMIT = 8'd242;

  logic [7:0] age;
  logic [7:0] limit;

  assign age        = vote_valid ? aligned_age : round_age;
  assign limit      = vote_valid ? ALIGNED_LIMIT : ROUND_LIMIT;
  assign all_found  = (settled | ~expected) == 16'hFFFF;
  assign round_open = (found_q != 16'h0000) & (holdoff == 3'd0);

  // At a close without a start the age starts again, and once more at the
  // first found flag raised after it (rearm), so that it counts from the
  // first mark of the block that starts and not from a flag that is left
  // from the block before. raised is a flag that found_q takes in this
  // cycle's edge.
  assign raised     = (dsk_found & ~found_q) != 16'h0000;
  assign close      = round_open & (all_found | (age >= limit));

  // A close that fewer than half of the expected aligned tracks agree with
  // makes no start, and the round goes on until they do or the flags
  // expire, so that a lone late or false mark sets no start. Without an
  // aligned mark a start is made only while no track is aligned.
  // With no track counted, a start waits until every partition has read
  // the words it owes, or the realigned tracks would keep that backlog.
  logic idle;
  logic drained;

  assign idle    = dsk_have[10] & dsk_have[21] & dsk_have[32] & dsk_have[43];
  assign drained = (dsk_have[9:0] == read_count) & (dsk_have[20:11] == read_count)
                 & (dsk_have[31:22] == read_count) & (dsk_have[42:33] == read_count);

  assign go = close & (any_aligned ? ((held_count != 5'd0) & ({held_count, 1'b0} >= {1'b0, expected_aligned}))
                                   : ((expected_aligned == 5'd0) & (drained | ~idle)));

  // Found flags stay stale until the start has reached the partitions and
  // their cleared flags have come back, five cycles after go_q.
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      started    <= 1'b0;
      reading    <= 1'b0;
      holdoff    <= '0;
      round_age  <= '0;
      rearm      <= 1'b0;
      vote_valid <= 1'b0;
      vote_due_q <= '0;
      vote_turn  <= '0;
      cand_due_q <= '0;
      start_due_q <= '0;
      aligned_age <= '0;
      go_q       <= 1'b0;
      use_vote   <= 1'b0;
    end else begin
      go_q       <= go;
      use_vote   <= any_aligned;
      vote_valid <= any_aligned & (vote_valid | take_cand);
      vote_turn  <= vote_turn + 2'd1;
      cand_due_q <= part_due[cand_part];
      if (take_cand) begin
        vote_due_q <= cand_due_q;
      end
      if (go) begin
        start_due_q <= vote_due_q;
      end
      if (go) begin
        started <= 1'b1;
        holdoff <= 3'd5;
      end else if (holdoff != 3'd0) begin
        holdoff <= holdoff - 3'd1;
      end
      if (started & (holdoff == 3'd1)) begin
        reading <= 1'b1;
      end
      if (round_open & ~close) begin
        if (rearm & raised) begin
          round_age <= '0;
        end else if (round_age != 8'hFF) begin
          round_age <= round_age + 8'd1;
        end
      end else begin
        round_age <= '0;
      end
      rearm <= round_open & ~raised & (close ? ~go : rearm);
      if (round_open & ~close & vote_valid & ~take_cand) begin
        if (aligned_age != 8'hFF) begin
          aligned_age <= aligned_age + 8'd1;
        end
      end else begin
        aligned_age <= '0;
      end
    end
  end

  // ==========================================================================
  // Start position without an aligned mark
  // ==========================================================================

  // Latest due among the found tracks, as a signed distance from the read
  // count, first within each partition and then across partitions. Each
  // stage is a balanced tree of two levels, with the lower index winning a
  // tie.
  typedef struct packed {
    logic       valid;
    logic [9:0] distance;
    logic [9:0] due;
  } candidate_t;

  function automatic candidate_t pick(input candidate_t a, input candidate_t b);
    logic b_later;
    b_later = {~b.distance[9], b.distance[8:0]} > {~a.distance[9], a.distance[8:0]};
    if (b.valid & (~a.valid | b_later)) begin
      pick = b;
    end else begin
      pick = a;
    end
  endfunction

  candidate_t track_candidate [16];
  candidate_t part_best [4];
  candidate_t part_q [4];

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      track_candidate[t].valid    = found_q[t];
      track_candidate[t].distance = due_q[10*t +: 10] - read_count;
      track_candidate[t].due      = due_q[10*t +: 10];
    end
    for (int p = 0; p < 4; p++) begin
      part_best[p] = pick(pick(track_candidate[4*p], track_candidate[4*p + 1]),
                          pick(track_candidate[4*p + 2], track_candidate[4*p + 3]));
    end
  end

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      for (int p = 0; p < 4; p++) begin
        part_q[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        part_q[p] <= part_best[p];
      end
    end
  end

  candidate_t top_best;
  logic [9:0] start_pos;

  assign top_best  = pick(pick(part_q[0], part_q[1]), pick(part_q[2], part_q[3]));
  assign start_pos = use_vote ? start_due_q : top_best.due;

  // ==========================================================================
  // Cadence
  // ==========================================================================

  logic [9:0] next_count;
  logic [3:0] data_ready;
  logic       cadence;

  assign next_count = read_count + 10'd2;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [9:0] ahead;
      ahead         = dsk_have[11*p +: 10] - next_count;
      data_ready[p] = dsk_have[11*p + 10] | ~ahead[9];
    end
  end

  // With no track counted in any partition the reads stop, so that owed
  // words drain in the cycles without a cadence.
  assign cadence = reading & (data_ready == 4'b1111) & ~idle;

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      read_count <= '0;
    end else if (cadence) begin
      read_count <= next_count;
    end
  end

  // ==========================================================================
  // Late window
  // ==========================================================================

  // Marks of the last start's block can still come until the round's age
  // would have reached ROUND_LIMIT, and while the earliest aligned track
  // has not passed the start's due by SPREAD_LIMIT. The window opens with
    // the start at the partitions. window_open is window_left != 0 in a
  // register of its own, which keeps the count's decode off the spread's
  // path.
  logic [7:0] window_next;

  always_comb begin
    window_next = window_left;
    if (go) begin
      window_next = ((round_age > ROUND_LIMIT) | spread_over) ? 8'd0 : ROUND_LIMIT + 8'd1 - round_age;
    end else if (window_open) begin
      window_next = spread_over ? 8'd0 : window_left - 8'd1;
    end
  end

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      window_left <= '0;
      window_open <= 1'b0;
      window_vote <= 1'b0;
    end else begin
      window_left <= window_next;
      window_open <= window_next != 8'd0;
      if (go) begin
        window_vote <= any_aligned;
      end
    end
  end


  // ==========================================================================
  // Output registers, one set per partition
  // ==========================================================================

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      dsk_start   <= '0;
      dsk_pos     <= '0;
      dsk_cadence <= '0;
      dsk_window  <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        dsk_start[p]         <= go_q;
        dsk_pos[10*p +: 10]  <= start_pos;
        dsk_cadence[p]       <= cadence;
                dsk_window[p]        <= window_open;
      end
    end
  end

endmodule
