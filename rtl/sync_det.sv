// ============================================================================
// sync_det.sv
// Sync-mark correlator, data block count and lock
// ============================================================================

module sync_det (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic [7:0]  y,
  input  logic        y_valid,
  input  logic [2:0]  cfg_sync_tol,
  input  logic [11:0] cfg_blk_len,
  output logic [7:0]  sym_data,
  output logic        sym_valid,
  output logic        sym_first,
  output logic        data_tag,
  output logic        last_tag,
  output logic        lock
);

  localparam logic [31:0] MARK = 32'h1ACF_FC1D;
  localparam logic [12:0] LOCK_EXTRA = 13'd1024;

  logic [31:0] decisions;
  logic        decisions_new;
  logic [31:0] difference;
  logic [3:0]  mismatch_next [4];
  logic [3:0]  mismatch [4];
  logic        mismatch_new;
  logic [5:0]  distance;
  logic        hit;
  logic [7:0]  stage_y;
  logic        stage_valid;
  logic        take;
  logic        start;
  logic        pending;
  logic        search;
  logic        in_block;
  logic [11:0] remaining;
  logic        last_now;
  logic [11:0] block_length;
  logic [12:0] since;
  logic [12:0] since_next;

  assign block_length = (cfg_blk_len[11:9] == 3'd0) ? 12'd512 : cfg_blk_len;

  // Mismatch count per byte
  assign difference = decisions ^ MARK;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      mismatch_next[g] = '0;
      for (int b = 0; b < 8; b++) begin
        mismatch_next[g] = mismatch_next[g] + 4'(difference[8*g + b]);
      end
    end
  end

  // Mark distance
  assign distance = 6'(mismatch[0]) + 6'(mismatch[1]) + 6'(mismatch[2]) + 6'(mismatch[3]);
  assign hit = mismatch_new & search & (distance <= 6'(cfg_sync_tol));

  // Block position
  assign take = stage_valid;
  assign start = hit | pending;
  assign last_now = take & ~start & in_block & (remaining == 12'd1);
  assign since_next = since + 13'd1;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      decisions <= '0;
      decisions_new <= 1'b0;
      for (int g = 0; g < 4; g++) begin
        mismatch[g] <= '0;
      end
      mismatch_new <= 1'b0;
      stage_y <= '0;
      stage_valid <= 1'b0;
      sym_data <= '0;
      sym_valid <= 1'b0;
      sym_first <= 1'b0;
      data_tag <= 1'b0;
      last_tag <= 1'b0;
      pending <= 1'b0;
      search <= 1'b1;
      in_block <= 1'b0;
      remaining <= '0;
      lock <= 1'b0;
      since <= '0;
    end else begin
      // Decision shift register
      if (y_valid) begin
        decisions <= {decisions[30:0], ~y[7]};
      end
      decisions_new <= y_valid;

      for (int g = 0; g < 4; g++) begin
        mismatch[g] <= mismatch_next[g];
      end
      mismatch_new <= decisions_new;

      // Interpolants wait two cycles for the hit
      stage_y <= y;
      stage_valid <= y_valid;
      sym_data <= stage_y;
      sym_valid <= take;
      sym_first <= take & start;
      data_tag <= take & (start | in_block);
      last_tag <= last_now;
      pending <= start & ~take;

      // Data block
      if (take && start) begin
        in_block <= 1'b1;
        remaining <= block_length - 12'd1;
      end else if (take && in_block) begin
        remaining <= remaining - 12'd1;
        if (remaining == 12'd1) begin
          in_block <= 1'b0;
        end
      end
      search <= (search & ~hit) | last_now;

      // Lock
      if (hit) begin
        lock <= 1'b1;
        since <= '0;
      end else if (take && lock) begin
        since <= since_next;
        if (since_next == 13'(block_length) + LOCK_EXTRA) begin
          lock <= 1'b0;
        end
      end
    end
  end

endmodule
