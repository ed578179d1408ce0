// ============================================================================
// dsk_ctrl.sv
// Common deskew start and read cadence of the spine
// ============================================================================

module dsk_ctrl (
  input  logic         clk_half,
  input  logic         rst_half_n,

  input  logic [159:0] dsk_mark,
  input  logic [15:0]  dsk_found,
  input  logic [43:0]  dsk_have,
  input  logic [15:0]  trk_en,
  input  logic [15:0]  trk_drop,
  input  logic [15:0]  trk_lock,

  output logic [3:0]   dsk_start,
  output logic [39:0]  dsk_pos,
  output logic [3:0]   dsk_cadence
);

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic [159:0] due_q;
  logic [15:0]  found_q;
  logic [15:0]  en_q;
  logic [15:0]  drop_q;
  logic [15:0]  lock_q;

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      due_q   <= '0;
      found_q <= '0;
      en_q    <= '0;
      drop_q  <= '0;
      lock_q  <= '0;
    end else begin
      due_q   <= dsk_mark;
      found_q <= dsk_found;
      en_q    <= trk_en;
      drop_q  <= trk_drop;
      lock_q  <= trk_lock;
    end
  end

  // ==========================================================================
  // Start round
  // ==========================================================================

  logic [9:0] read_count;
  logic       started;
  logic       reading;
  logic [2:0] holdoff;
  logic [7:0] round_age;
  logic       go;
  logic       go_q;

  logic [15:0] expected;
  logic        all_found;
  logic        round_open;

  // Before the first start every enabled track is waited for, because no
  // track is locked until its first mark.
  assign expected   = en_q & ~drop_q & (lock_q | {16{~started}});
  assign all_found  = (found_q | ~expected) == 16'hFFFF;
  assign round_open = (found_q != 16'h0000) & (holdoff == 3'd0);
  assign go         = round_open & (all_found | (round_age == 8'd255));

  // Found flags stay stale until the start has reached the partitions and
  // their cleared flags have come back, five cycles after go_q.
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      started   <= 1'b0;
      reading   <= 1'b0;
      holdoff   <= '0;
      round_age <= '0;
      go_q      <= 1'b0;
    end else begin
      go_q <= go;
      if (go) begin
        started <= 1'b1;
        holdoff <= 3'd5;
      end else if (holdoff != 3'd0) begin
        holdoff <= holdoff - 3'd1;
      end
      if (started & (holdoff == 3'd1)) begin
        reading <= 1'b1;
      end
      if (round_open & ~go) begin
        round_age <= round_age + 8'd1;
      end else begin
        round_age <= '0;
      end
    end
  end

  // ==========================================================================
  // Start position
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
  assign start_pos = top_best.due;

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

  assign cadence = reading & (data_ready == 4'b1111);

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      read_count <= '0;
    end else if (cadence) begin
      read_count <= next_count;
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
    end else begin
      for (int p = 0; p < 4; p++) begin
        dsk_start[p]         <= go_q;
        dsk_pos[10*p +: 10]  <= start_pos;
        dsk_cadence[p]       <= cadence;
      end
    end
  end

endmodule
