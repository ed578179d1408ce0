// ============================================================================
// dsk_read.sv
// Partition read control for the four deskew FIFOs
// ============================================================================

module dsk_read (
  input  logic        clk_half,
  input  logic        rst_half_n,

  input  logic        cadence,
  input  logic        start,
  input  logic        det_ready,
  input  logic [39:0] fill,
  input  logic [3:0]  counted,
  input  logic [3:0]  prime_need,

  output logic [9:0]  read_count,
  output logic [9:0]  read_lag,
  output logic        issue_word,
  output logic        issue_prime,
  output logic        rd_capture,
  output logic        prev_load,
  output logic        out_from_skid,
  output logic        out_from_rd,
  output logic        skid_from_rd,
  output logic        out_valid,
  output logic [10:0] have
);

  // --------------------------------------------------------------------------
  // Owed cadences
  // --------------------------------------------------------------------------

  logic [8:0] owed;
  logic       prime_pending;
  logic       sram_valid;
  logic       sram_prime;
  logic       rd_valid;
  logic       rd_prime;
  logic       skid_valid;

  logic [9:0] lag_pairs;

  assign lag_pairs = {1'b0, owed} + {9'd0, cadence} + 10'd1;
  assign read_lag  = {lag_pairs[8:0], 1'b0};

  // a counted track without a complete pair holds every read
  logic [3:0] starved;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      starved[k] = counted[k] & (fill[10*k +: 10] < 10'd2);
    end
  end

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  // Words in flight and held may not exceed the three registers that can
  // hold them (read register, output register and skid entry).
  logic [2:0] held;
  logic       leave;
  logic       room;

  assign held  = {2'b00, sram_valid} + {2'b00, rd_valid} + {2'b00, out_valid} + {2'b00, skid_valid};
  assign leave = out_valid & det_ready;
  assign room  = (held - {2'b00, leave}) <= 3'd2;

  assign issue_prime = prime_pending & room;
  assign issue_word  = ~prime_pending & room & ((owed != 9'd0) | cadence) & (starved == 4'b0000);

  // --------------------------------------------------------------------------
  // Output register and skid entry
  // --------------------------------------------------------------------------

  logic rd_word;
  logic out_free;

  assign rd_word       = rd_valid & ~rd_prime;
  assign out_free      = ~out_valid | leave;
  assign out_from_skid = out_free & skid_valid;
  assign out_from_rd   = out_free & ~skid_valid & rd_word;
  assign skid_from_rd  = rd_word & (out_free == skid_valid);
  assign prev_load     = out_from_rd | skid_from_rd | (rd_valid & rd_prime);
  assign rd_capture    = sram_valid;

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      owed          <= '0;
      prime_pending <= 1'b0;
      read_count    <= '0;
      sram_valid    <= 1'b0;
      sram_prime    <= 1'b0;
      rd_valid      <= 1'b0;
      rd_prime      <= 1'b0;
      out_valid     <= 1'b0;
      skid_valid    <= 1'b0;
    end else begin
      if (cadence & ~issue_word & (owed != 9'h1FF)) begin
        owed <= owed + 9'd1;
      end else if (~cadence & issue_word) begin
        owed <= owed - 9'd1;
      end

      prime_pending <= (prime_pending & ~issue_prime) | (start & (prime_need != 4'b0000));

      if (issue_word) begin
        read_count <= read_count + 10'd2;
      end

      sram_valid <= issue_word | issue_prime;
      sram_prime <= issue_prime;

      rd_valid   <= sram_valid | (rd_word & ~out_from_rd & ~skid_from_rd);
      rd_prime   <= sram_valid & sram_prime;
      out_valid  <= out_from_skid | out_from_rd | (out_valid & ~leave);
      skid_valid <= skid_from_rd | (skid_valid & ~out_free);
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

  assign have = {~(low_any | high_any), read_count + min_fill};

endmodule
