// ============================================================================
// deskew_fifo.sv
// Per-track deskew FIFO with symbol-exact read position
// ============================================================================

module deskew_fifo (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        clk_half,
  input  logic        rst_half_n,
  input  logic        scan_en,

  input  logic [7:0]  sym_data,
  input  logic        sym_valid,
  input  logic        sym_first,
  input  logic [1:0]  sym_skip,
  input  logic        enable,

  input  logic [9:0]  read_count,
  input  logic [9:0]  read_lag,
  input  logic        start,
  input  logic [9:0]  start_pos,
  input  logic [9:0]  last_pos,
  input  logic        late_window,
  input  logic        issue_word,
  input  logic        issue_prime,
  input  logic        rd_capture,
  input  logic        out_load,
  input  logic        out_select,
  input  logic        skid_load,

  output logic [9:0]  fill,
  output logic        counted,
  output logic        prime_need,
  output logic        found,
  output logic        aligned,
  output logic        ahead,
  output logic [9:0]  due,
  output logic        ovf_event,
  output logic        nomark_event,
  output logic [15:0] out_data
);

  // --------------------------------------------------------------------------
  // Pair packing (clk_smp)
  // --------------------------------------------------------------------------

  logic [9:0]  sym_count;
  logic [7:0]  low_byte;
  logic [15:0] pair_data;
  logic        pair_toggle;
  logic [9:0]  mark_smp;
  logic        mark_toggle;
  logic [9:0]  skip_smp;
  logic [1:0]  skip_count_smp;
  logic        skip_toggle;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      sym_count   <= '0;
      low_byte    <= '0;
      pair_data   <= '0;
      pair_toggle <= 1'b0;
    end else if (sym_valid) begin
      sym_count <= sym_count + 10'd1;
      if (!sym_count[0]) begin
        low_byte <= sym_data;
      end else begin
        pair_data   <= {sym_data, low_byte};
        pair_toggle <= ~pair_toggle;
      end
    end
  end

  // Mark record, clocked at the first symbol of a block only
  logic clk_mark;

  clk_gate u_cg_mark (
    .clk_in      (clk_smp),
    .enable      (sym_valid & sym_first),
    .test_enable (scan_en),
    .clk_out     (clk_mark)
  );

  always_ff @(posedge clk_mark or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      mark_smp    <= '0;
      mark_toggle <= 1'b0;
    end else begin
      mark_smp    <= sym_count;
      mark_toggle <= ~mark_toggle;
    end
  end

  // Skip record, clocked at a recentre only
  // The symbols dropped by a recentre lie just before this one.
  logic clk_skip;

  clk_gate u_cg_skip (
    .clk_in      (clk_smp),
    .enable      (sym_valid & (sym_skip != 2'd0)),
    .test_enable (scan_en),
    .clk_out     (clk_skip)
  );

  always_ff @(posedge clk_skip or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      skip_smp       <= '0;
      skip_count_smp <= '0;
      skip_toggle    <= 1'b0;
    end else begin
      skip_smp       <= sym_count;
      skip_count_smp <= sym_skip;
      skip_toggle    <= ~skip_toggle;
    end
  end

  // --------------------------------------------------------------------------
  // SRAM write (clk_half)
  // --------------------------------------------------------------------------

  // At most one pair completes per clk_half cycle, so a toggle compare
  // is enough to hand each pair over exactly once.
  logic        pair_seen;
  logic        wr_en;
  logic [15:0] wr_data;
  logic [9:0]  wr_count;

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      pair_seen <= 1'b0;
      wr_en     <= 1'b0;
      wr_data   <= '0;
      wr_count  <= '0;
    end else begin
      pair_seen <= pair_toggle;
      wr_en     <= pair_toggle ^ pair_seen;
      wr_data   <= pair_data;
      if (wr_en) begin
        wr_count <= wr_count + 10'd2;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read position and alignment state
  // --------------------------------------------------------------------------

  logic [9:0] read_pos;
  logic       run;
  logic       mark_seen;
  logic [9:0] mark_pos;
  logic       skip_seen;
  logic [9:0] drop_pos;
  logic [1:0] drop_count;

  // A track in dropout stays counted. Its interpolants keep coming at the
  // common rate, and the reads must never pass its write count, because
  // the symbols they pass would be lost when the signal returns.
  assign fill    = wr_count - read_pos;
  assign counted = run & enable;

  // A fill of 960 and above is a read position up to 64 symbols ahead of
  // the write count, which a start with a low due position can leave
  // behind. It waits for data and is no overflow.
  logic fill_high;
  logic fill_ok;

  assign fill_high = (fill > 10'd508) & (fill < 10'd960);
  assign fill_ok   = (fill >= 10'd2) & (fill <= 10'd508);

  // due position
  logic [9:0] mark_age;
  logic [9:0] age_limited;
  logic [9:0] read_ahead;

  // A mark up to 16 symbols ahead of the written count counts as fresh.
  assign mark_age    = wr_count - mark_pos;
  assign age_limited = (mark_age[9:4] == 6'h3F) ? 10'd0 : ((mark_age > 10'd480) ? 10'd480 : mark_age);
  assign read_ahead  = read_count + read_lag;

  // An unaligned track reports a start position that its data reaches
  // about when the start arrives, 16 symbols ahead of what is written now,
  // so that it holds the common start back as little as possible.
  // Dropped symbols not yet passed still count, so that a recentre
  // leaves the due position where it was. An aligned track without a mark
  // reports the due of a mark written now, which tells the spine when its
  // mark of the round can no longer come.
  logic [9:0] due_mark;
  logic [9:0] due_written;

  assign due_mark    = mark_pos + 10'(drop_count) - read_pos + read_count;
  assign due_written = wr_count + 10'(drop_count) - read_pos + read_count;
  assign due         = aligned ? (found ? due_mark : due_written) : (read_ahead - age_limited - 10'd16);

  // Dropped symbols
  // The pair read at drop_pos - 1 or drop_pos repeats its earlier symbol
  // and the read position then moves by one, once per dropped symbol. The
  // lanes stay aligned from there on, and a start need not move the track.
  logic [9:0] drop_ahead;
  logic [9:0] drop_age;
  logic       drop_here;
  logic       drop_expired;

  assign drop_ahead   = drop_pos - read_pos;
  assign drop_here    = (drop_count != 2'd0) & (drop_ahead[9:1] == 9'd0);
  assign drop_age     = wr_count - drop_pos;
  assign drop_expired = drop_age[9:6] == 4'b1001;

  // start positions
  // A start aligns at its own position, a late mark at the last start's.
  logic [9:0] reference;
  logic [9:0] aligned_base;
  logic [9:0] early_base;
  logic [9:0] early_lead;
  logic       keep_drop;
  logic       still;
  logic [9:0] start_base;
  logic [9:0] nomark_base;

  // aligned_base holds for the symbols after the drop, early_base for
  // those before it, where the start leaves the read position.
  assign reference    = start ? start_pos : last_pos;
  assign aligned_base = mark_pos - reference + read_count;
  assign early_base   = aligned_base + 10'(drop_count);
  assign early_lead   = drop_pos - early_base;
  assign keep_drop    = (drop_count != 2'd0) & ~early_lead[9];
  assign still        = run & (early_base == read_pos);
  assign start_base   = keep_drop ? early_base : aligned_base;
  assign nomark_base  = wr_count - read_lag;

  // events
  logic found_expired;

  assign found_expired = mark_age[9:6] == 4'b1001;
  assign ovf_event     = run & enable & fill_high & ~ahead;

  // An aligned track takes a start with its mark only when the mark is due
  // within 8 symbols of the start position, or when it was off at the start
  // before as well. A mark of another block or a false mark then moves no
  // track, and a track whose base is wrong is realigned at its second start.
  logic [9:0] member_offset;
  logic       member;
  logic       suspect;
  logic       take;
  logic       late_join;
  logic       late_mark;
  logic       moving;
  logic       repeat_now;
  logic [9:0] step;
  logic [9:0] advance;

  assign member_offset = due_mark - start_pos + 10'd8;
  assign member        = member_offset <= 10'd16;
  assign take          = start & found & (~aligned | member | suspect);
  assign late_join     = late_mark & ~aligned & enable;

  // A member never moves back past a drop that its reads have passed,
  // which would leave it one symbol off up to that drop.
  logic [9:0] move_back;
  logic [9:0] drop_behind;
  logic       held;

  assign move_back   = read_pos - start_base;
  assign drop_behind = read_pos - drop_pos;
  assign held        = aligned & member & (drop_count == 2'd0) & (move_back != 10'd0) & (move_back <= 10'd8)
                     & (drop_behind < move_back);
  assign moving      = (take | late_join) & ~still & ~held;
  assign repeat_now    = issue_word & run & drop_here & ~moving;
  assign step       = issue_word ? 10'd2 : 10'd0;
  assign advance    = repeat_now ? 10'd1 : step;

  // Marks after the start
  // While the spine's late window is open, a mark belongs to the block of
  // the last start. It is checked one cycle later. An aligned track whose
  // mark lies at that start's position is already in line, and the mark is
  // dropped so that it opens no round. A track that is not aligned joins
  // the start at once. A start in the cycle of the check is checked against
  // its own position, and an aligned track's mark that does not match it is
  // dropped too, because it would move the track at the next start.
  logic       missed;
  logic       capture;
  logic       late_capture;
  logic       confirmed;
  logic       late_start;

  assign capture      = mark_toggle != mark_seen;
  assign late_capture = capture & ((missed & late_window) | (start & ~take) | (~aligned & late_window & ~start));
  assign confirmed    = run & aligned & (due_mark == reference);
  assign late_start   = start & late_mark & (confirmed | ~aligned);
  assign nomark_event = start & enable & ~take & ~late_start;
  assign prime_need   = moving & enable & start_base[0];

  // A fresh mark that leaves the read position ahead of the write count
  // holds the reads until the data is written. A track 480 samples after
  // the latest aligned one lands up to about 496 ahead. The lead is judged
  // at the spine's read count, which runs read_lag ahead of this one, and
  // lies below 512 there. With words owed from a stall, a move that reads
  // as up to 512 ahead here is a position behind the writes, which must
  // overflow. An old mark with such a fill is behind too. The mark can lie
  // a pair ahead of the written count.
  logic [9:0] spine_lead;
  logic [9:0] fresh_age;
  logic       ahead_set;

  assign spine_lead = start_base + read_lag - wr_count;
  assign fresh_age  = mark_age + 10'd16;
  assign ahead_set  = ~spine_lead[9] & (spine_lead > read_lag) & (fresh_age < 10'd144);

  // Mark position, clocked when a new mark is taken over only
  logic clk_mark_pos;

  clk_gate u_cg_mark_pos (
    .clk_in      (clk_half),
    .enable      (capture),
    .test_enable (scan_en),
    .clk_out     (clk_mark_pos)
  );

  always_ff @(posedge clk_mark_pos or negedge rst_half_n) begin
    if (!rst_half_n) begin
      mark_pos <= '0;
    end else begin
      mark_pos <= mark_smp;
    end
  end

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      read_pos   <= '0;
      run        <= 1'b0;
      aligned    <= 1'b0;
      mark_seen  <= 1'b0;
      found      <= 1'b0;
      skip_seen  <= 1'b0;
      drop_pos   <= '0;
      drop_count <= '0;
      missed     <= 1'b0;
      late_mark  <= 1'b0;
      suspect    <= 1'b0;
      ahead      <= 1'b0;
    end else begin
      mark_seen  <= mark_toggle;
      skip_seen  <= skip_toggle;

      // drop record
      if (skip_toggle != skip_seen) begin
        drop_pos   <= skip_smp;
        drop_count <= skip_count_smp;
      end else if (~enable | drop_expired | (moving & ~keep_drop)) begin
        drop_count <= 2'd0;
      end else if (repeat_now) begin
        drop_pos   <= read_pos + 10'd1;
        drop_count <= drop_count - 2'd1;
      end

      // mark capture
      late_mark <= late_capture & enable;
      if (capture) begin
        found <= enable & ~late_capture;
      end else if (late_mark) begin
        found <= enable & aligned & ~confirmed & ~start;
      end else if (start | found_expired | ~enable) begin
        found <= 1'b0;
      end
      if (capture | ~enable) begin
        missed <= 1'b0;
      end else if (start & ~take & ~late_start) begin
        missed <= 1'b1;
      end else if (~late_window) begin
        missed <= 1'b0;
      end
      if (~enable | take | late_join) begin
        suspect <= 1'b0;
      end else if (start & found) begin
        suspect <= 1'b1;
      end
      if (~enable) begin
        ahead <= 1'b0;
      end else if (moving) begin
        ahead <= ahead_set;
      end else if (~fill[9]) begin
        ahead <= 1'b0;
      end

      // alignment
      if (!enable) begin
        run      <= 1'b0;
        aligned  <= 1'b0;
        read_pos <= read_pos + step;
      end else if (moving) begin
        run      <= 1'b1;
        aligned  <= 1'b1;
        read_pos <= start_base + step;
      end else if (take | late_join) begin
        aligned  <= 1'b1;
        read_pos <= read_pos + advance;
      end else if (fill_high & run & ~ahead) begin
        run      <= 1'b0;
        aligned  <= 1'b0;
        read_pos <= read_pos + advance;
      end else if (start & ~run) begin
        run      <= 1'b1;
        read_pos <= nomark_base + step;
      end else begin
        read_pos <= read_pos + advance;
      end
    end
  end

  // --------------------------------------------------------------------------
  // SRAM
  // --------------------------------------------------------------------------

  logic        rd_en;
  logic [8:0]  next_pos;
  logic [7:0]  rd_addr;
  logic [15:0] rd_data;

  // A word reads the entry holding the later symbol of the pair, a prime
  // reads the entry holding the earlier one.
  assign rd_en    = (issue_word | issue_prime) & run & fill_ok;
  assign next_pos = read_pos[9:1] + {8'd0, read_pos[0]};
  assign rd_addr  = issue_prime ? read_pos[8:1] : next_pos[7:0];

  sram_2p_256x16 u_sram (
    .clk_half (clk_half),
    .wr_en    (wr_en),
    .wr_addr  (wr_count[8:1]),
    .wr_data  (wr_data),
    .rd_en    (rd_en),
    .rd_addr  (rd_addr),
    .rd_data  (rd_data)
  );

  // --------------------------------------------------------------------------
  // Read pipeline and output registers
  // --------------------------------------------------------------------------

  logic        sram_odd;
  logic        sram_repeat;
  logic        sram_lane;
  logic [15:0] rd_q;
  logic        rd_odd;
  logic        rd_repeat;
  logic        rd_lane;
  logic [7:0]  prev_high;
  logic [15:0] skid_data;
  logic [15:0] pair;
  logic [15:0] word;

  assign pair = rd_odd ? {rd_q[7:0], prev_high} : rd_q;
  assign word = !rd_lane ? 16'h0000 : {rd_repeat ? pair[7:0] : pair[15:8], pair[7:0]};

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      sram_odd    <= 1'b0;
      sram_repeat <= 1'b0;
      sram_lane   <= 1'b0;
      rd_q        <= '0;
      rd_odd      <= 1'b0;
      rd_repeat   <= 1'b0;
      rd_lane     <= 1'b0;
      prev_high  <= '0;
      skid_data  <= '0;
      out_data   <= '0;
    end else begin
      if (issue_word | issue_prime) begin
        sram_odd    <= read_pos[0];
        sram_repeat <= repeat_now;
        sram_lane   <= rd_en & enable;
      end

      // B_DOUT is registered before any logic
      if (rd_capture) begin
        rd_q       <= rd_data;
        rd_odd     <= sram_odd;
        rd_repeat  <= sram_repeat;
        rd_lane    <= sram_lane;
        prev_high  <= rd_q[15:8];
      end

      if (skid_load) begin
        skid_data <= word;
      end

      // det_ready reaches only this load enable
      if (out_load) begin
        out_data <= out_select ? skid_data : word;
      end
    end
  end

endmodule
