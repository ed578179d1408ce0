// ============================================================================
// dsk_read.sv
// Partition read control for the four deskew FIFOs
// ============================================================================

module dsk_read (
  input  logic        clk_half,
  input  logic        rst_half_n,

  input  logic        cadence,
  input  logic        start,
  input  logic [9:0]  start_pos,
  input  logic        det_ready,
  input  logic [39:0] fill,
  input  logic [3:0]  counted,
  input  logic [3:0]  ahead,
  input  logic [3:0]  prime_need,

  output logic [9:0]  read_count,
  output logic [9:0]  read_lag,
  output logic [9:0]  last_pos,
  output logic        issue_word,
  output logic        issue_prime,
  output logic        rd_capture,
  output logic        out_load,
  output logic        out_select,
  output logic        skid_load,
  output logic        out_valid,
  output logic [10:0] have
);

  // --------------------------------------------------------------------------
  // Owed cadences
  // --------------------------------------------------------------------------

  logic [8:0] owed;
  logic       prime_pending;
  logic       sram_full;
  logic       sram_prime;
  logic       rd_word;
  logic       skid_valid;

  logic [9:0] lag_pairs;

  assign lag_pairs = {1'b0, owed} + {9'd0, cadence} + 10'd1;
  assign read_lag  = {lag_pairs[8:0], 1'b0};

  // A counted track without a complete pair holds every read. A fill of
  // 960 and above, or a track that a start left ahead of its write count,
  // is a read position ahead of the data, so it holds the reads as well.
  logic [3:0] starved;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      starved[k] = counted[k] & ((fill[10*k +: 10] < 10'd2) | (fill[10*k + 6 +: 4] == 4'hF) | ahead[k]);
    end
  end

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  // The SRAM output, read register, output register and skid entry hold
  // one word each. A read is issued unless all four are full, and never
  // looks at det_ready, so that det_ready only loads the output register.
  logic room;

  assign room = ~(sram_full & rd_word & skid_valid);

  // A start usually leaves the latest track ahead of its write count. Its
  // prime waits for data like a word, because a prime read that the fill
  // gate drops loads the stale SRAM output as the previous entry.
  assign issue_prime = prime_pending & room & (starved == 4'b0000);
  assign issue_word  = ~prime_pending & room & ((owed != 9'd0) | cadence) & (starved == 4'b0000);

  // --------------------------------------------------------------------------
  // Read register, output register and skid entry
  // --------------------------------------------------------------------------

  // The read register waits while the skid entry is full, so that it moves
  // without det_ready. The SRAM keeps its output until it is captured.
  assign rd_capture = sram_full & ~(rd_word & skid_valid);
  assign skid_load  = rd_word & ~skid_valid;
  assign out_select = skid_valid;
  assign out_load   = (skid_valid | rd_word) & (~out_valid | det_ready);

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      owed          <= '0;
      last_pos      <= '0;
      prime_pending <= 1'b0;
      read_count    <= '0;
      sram_full     <= 1'b0;
      sram_prime    <= 1'b0;
      rd_word       <= 1'b0;
      out_valid     <= 1'b0;
      skid_valid    <= 1'b0;
    end else begin
      if (cadence & ~issue_word & (owed != 9'h1FF)) begin
        owed <= owed + 9'd1;
      end else if (~cadence & issue_word) begin
        owed <= owed - 9'd1;
      end

      // start position of the last start, for marks found after it
      if (start) begin
        last_pos <= start_pos;
      end

      prime_pending <= (prime_pending & ~issue_prime) | (prime_need != 4'b0000);

      if (issue_word) begin
        read_count <= read_count + 10'd2;
      end

      sram_full <= issue_word | issue_prime | (sram_full & ~rd_capture);
      if (issue_word | issue_prime) begin
        sram_prime <= issue_prime;
      end

      rd_word    <= (rd_capture & ~sram_prime) | (rd_word & skid_valid);
      out_valid  <= (out_valid & ~det_ready) | skid_valid | rd_word;
      skid_valid <= skid_valid ? ~det_ready : (rd_word & out_valid & ~det_ready);
    end
  end

  // --------------------------------------------------------------------------
  // Serviceable position
  // --------------------------------------------------------------------------

  // A fill at or above 512 is a read ahead of the write and counts as empty.
  logic [9:0] fill_used [4];
  logic [9:0] min_low;
  logic [9:0] min_high;
  logic [9:0] min_fill;
  logic       low_any;
  logic       high_any;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fill_used[k] = fill[10*k + 9] ? 10'd0 : fill[10*k +: 10];
    end
  end

  // minimum of the counted tracks, pairwise
  always_comb begin
    if (counted[0] & counted[1]) begin
      min_low = (fill_used[0] < fill_used[1]) ? fill_used[0] : fill_used[1];
    end else begin
      min_low = counted[0] ? fill_used[0] : fill_used[1];
    end
    if (counted[2] & counted[3]) begin
      min_high = (fill_used[2] < fill_used[3]) ? fill_used[2] : fill_used[3];
    end else begin
      min_high = counted[2] ? fill_used[2] : fill_used[3];
    end
  end

  assign low_any  = counted[0] | counted[1];
  assign high_any = counted[2] | counted[3];

  always_comb begin
    if (low_any & high_any) begin
      min_fill = (min_low < min_high) ? min_low : min_high;
    end else begin
      min_fill = low_any ? min_low : min_high;
    end
  end

  // With no track counted the position is the read count itself, which
  // the spine compares with its own before a start.
  assign have = {~(low_any | high_any), read_count + ((low_any | high_any) ? min_fill : 10'd0)};

endmodule
