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
  // count, first within each partition and then across partitions.
  logic [9:0] distance [16];
  logic       best_valid [4];
  logic [9:0] best_distance [4];
  logic [9:0] best_due [4];
  logic       part_valid [4];
  logic [9:0] part_distance [4];
  logic [9:0] part_due [4];

  function automatic logic later(input logic [9:0] a, input logic [9:0] b);
    later = {~a[9], a[8:0]} > {~b[9], b[8:0]};
  endfunction

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      distance[t] = due_q[10*t +: 10] - read_count;
    end
    for (int p = 0; p < 4; p++) begin
      best_valid[p]    = 1'b0;
      best_distance[p] = '0;
      best_due[p]      = '0;
      for (int k = 0; k < 4; k++) begin
        if (found_q[4*p + k] & (~best_valid[p] | later(distance[4*p + k], best_distance[p]))) begin
          best_valid[p]    = 1'b1;
          best_distance[p] = distance[4*p + k];
          best_due[p]      = due_q[10*(4*p + k) +: 10];
        end
      end
    end
  end

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      for (int p = 0; p < 4; p++) begin
        part_valid[p]    <= 1'b0;
        part_distance[p] <= '0;
        part_due[p]      <= '0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        part_valid[p]    <= best_valid[p];
        part_distance[p] <= best_distance[p];
        part_due[p]      <= best_due[p];
      end
    end
  end

  logic       top_valid;
  logic [9:0] top_distance;
  logic [9:0] start_pos;

  always_comb begin
    top_valid    = 1'b0;
    top_distance = '0;
    start_pos    = '0;
    for (int p = 0; p < 4; p++) begin
      if (part_valid[p] & (~top_valid | later(part_distance[p], top_distance))) begin
        top_valid    = 1'b1;
        top_distance = part_distance[p];
        start_pos    = part_due[p];
      end
    end
  end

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
