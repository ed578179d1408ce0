// ============================================================================
// dsk_unit_tb.sv
// Deskew FIFOs, read control and dsk_ctrl against the model
// ============================================================================

module dsk_unit_tb;

  localparam int CYCLES_MAX = 65536;

  logic clk_smp = 1'b0;
  logic clk_half = 1'b0;
  logic rst_n = 1'b0;

  // clk_half rises with every other clk_smp edge
  initial begin
    #5;
    forever begin
      clk_smp  = 1'b1;
      clk_half = 1'b1;
      #5;
      clk_smp  = 1'b0;
      #5;
      clk_smp  = 1'b1;
      #5;
      clk_smp  = 1'b0;
      clk_half = 1'b0;
      #5;
    end
  end

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  // stimulus per clk_smp cycle: 16 x skip[1:0], ready[3:0], lock, drop, enable, 16 x {valid, first, data}
  logic [243:0] stimulus [CYCLES_MAX];
  // expected per clk_half cycle: ovf, nomark, start, pos, cadence, valid, data
  logic [303:0] expected [CYCLES_MAX / 2];

  int cycles;
  int blk_len = 1024;

  logic [159:0] symbols;
  logic [31:0]  skips;
  logic [15:0]  enable;
  logic [15:0]  drop;
  logic [15:0]  lock;
  logic [3:0]   det_ready;

  // --------------------------------------------------------------------------
  // Four partitions
  // --------------------------------------------------------------------------

  logic [159:0] dsk_mark;
  logic [43:0]  dsk_have;
  logic [15:0]  dsk_found;
  logic [15:0]  dsk_aligned;
  logic [3:0]   dsk_start;
  logic [39:0]  dsk_pos;
  logic [3:0]   dsk_cadence;
  logic [3:0]   dsk_window;
  logic [255:0] det_data;
  logic [3:0]   det_valid;
  logic [15:0]  ovf_event;
  logic [15:0]  nomark_event;

  for (genvar p = 0; p < 4; p++) begin : g_quad

    logic       start_q;
    logic [9:0] start_pos_q;
    logic       cadence_q;
    logic       late_window;

    always_ff @(posedge clk_half or negedge rst_n) begin
      if (!rst_n) begin
        start_q     <= 1'b0;
        start_pos_q <= '0;
        cadence_q   <= 1'b0;
        late_window <= 1'b0;
      end else begin
        start_q     <= dsk_start[p];
        start_pos_q <= dsk_pos[10*p +: 10];
        cadence_q   <= dsk_cadence[p];
        late_window <= dsk_window[p];
      end
    end

    logic [9:0]  read_count;
    logic [9:0]  read_lag;
    logic [9:0]  last_pos;
    logic        issue_word;
    logic        issue_prime;
    logic        rd_capture;
    logic        out_load;
    logic        out_select;
    logic        skid_load;
    logic [10:0] have;
    logic [39:0] fill;
    logic [3:0]  counted;
    logic [3:0]  prime_need;
    logic [3:0]  found;
    logic [3:0]  aligned;
    logic [3:0]  ahead;
    logic [39:0] due;

    for (genvar k = 0; k < 4; k++) begin : g_fifo
      localparam int T = 4 * p + k;

      deskew_fifo u_fifo (
        .clk_smp       (clk_smp),
        .rst_smp_n     (rst_n),
        .clk_half      (clk_half),
        .rst_half_n    (rst_n),
        .scan_en       (1'b0),
        .sym_data      (symbols[10*T +: 8]),
        .sym_valid     (symbols[10*T + 9]),
        .sym_first     (symbols[10*T + 8]),
        .sym_skip      (skips[2*T +: 2]),
        .enable        (enable[T]),
        .read_count    (read_count),
        .read_lag      (read_lag),
        .start         (start_q),
        .start_pos     (start_pos_q),
        .last_pos      (last_pos),
        .late_window   (late_window),
        .issue_word    (issue_word),
        .issue_prime   (issue_prime),
        .rd_capture    (rd_capture),
        .out_load      (out_load),
        .out_select    (out_select),
        .skid_load     (skid_load),
        .fill          (fill[10*k +: 10]),
        .counted       (counted[k]),
        .prime_need    (prime_need[k]),
        .found         (found[k]),
        .aligned       (aligned[k]),
        .ahead         (ahead[k]),
        .due           (due[10*k +: 10]),
        .ovf_event     (ovf_event[T]),
        .nomark_event  (nomark_event[T]),
        .out_data      (det_data[64*p + 16*k +: 16])
      );
    end

    dsk_read u_read (
      .clk_half      (clk_half),
      .rst_half_n    (rst_n),
      .cadence       (cadence_q),
      .start         (start_q),
      .start_pos     (start_pos_q),
      .det_ready     (det_ready[p]),
      .fill          (fill),
      .counted       (counted),
      .ahead         (ahead),
      .prime_need    (prime_need),
      .read_count    (read_count),
      .read_lag      (read_lag),
      .last_pos      (last_pos),
      .issue_word    (issue_word),
      .issue_prime   (issue_prime),
      .rd_capture    (rd_capture),
      .out_load      (out_load),
      .out_select    (out_select),
      .skid_load     (skid_load),
      .out_valid     (det_valid[p]),
      .have          (have)
    );

    always_ff @(posedge clk_half or negedge rst_n) begin
      if (!rst_n) begin
        dsk_mark[40*p +: 40] <= '0;
        dsk_have[11*p +: 11] <= 11'h400;
        dsk_found[4*p +: 4]  <= '0;
        dsk_aligned[4*p +: 4] <= '0;
      end else begin
        dsk_mark[40*p +: 40] <= due;
        dsk_have[11*p +: 11] <= have;
        dsk_found[4*p +: 4]  <= found;
        dsk_aligned[4*p +: 4] <= aligned;
      end
    end

  end

  dsk_ctrl u_ctrl (
    .clk_half    (clk_half),
    .rst_half_n  (rst_n),
    .dsk_mark    (dsk_mark),
    .dsk_found   (dsk_found),
    .dsk_aligned (dsk_aligned),
    .dsk_have    (dsk_have),
    .trk_en      (enable),
    .trk_drop    (drop),
    .trk_lock    (lock),
    .cfg_blk_len (12'(blk_len)),
    .dsk_start   (dsk_start),
    .dsk_pos     (dsk_pos),
    .dsk_cadence (dsk_cadence),
    .dsk_window  (dsk_window)
  );

  // --------------------------------------------------------------------------
  // Drive and compare
  // --------------------------------------------------------------------------

  logic [303:0] seen;
  int           errors = 0;
  int           cycle = 0;
  string        path;

  assign seen = {ovf_event, nomark_event, dsk_start[0], dsk_pos[9:0], dsk_cadence[0], det_valid, det_data};

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors");
    end
    $readmemh({path, ".stim"}, stimulus);
    $readmemh({path, ".exp"}, expected);
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles");
    end
    if (!$value$plusargs("blk_len=%d", blk_len)) begin
      $fatal(1, "no +blk_len");
    end
    {skips, det_ready, lock, drop, enable, symbols} = stimulus[0];
    // release inside the cycle that ends on an edge of clk_smp alone
    #32;
    rst_n = 1'b1;
    forever begin
      {skips, det_ready, lock, drop, enable, symbols} = stimulus[cycle];
      if (cycle[0]) begin
        if (seen !== expected[cycle / 2]) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH half cycle %0d", cycle / 2);
            $display("  rtl   %h", seen);
            $display("  model %h", expected[cycle / 2]);
          end
        end
      end
      @(negedge clk_smp);
      cycle++;
      if (cycle == cycles) begin
        if (errors == 0) begin
          $display("PASS %s %0d half cycles", path, cycles / 2);
        end else begin
          $display("FAIL %s %0d mismatches", path, errors);
        end
        $finish;
      end
    end
  end

  // same-address guard of the two SRAM ports
  for (genvar t = 0; t < 16; t++) begin : g_clash
    always @(posedge clk_half) begin
      if (rst_n && g_quad[t / 4].g_fifo[t % 4].u_fifo.wr_en && g_quad[t / 4].g_fifo[t % 4].u_fifo.rd_en) begin
        assert (g_quad[t / 4].g_fifo[t % 4].u_fifo.rd_addr != g_quad[t / 4].g_fifo[t % 4].u_fifo.wr_count[8:1])
          else $error("port clash on track %0d", t);
      end
    end
  end

endmodule
