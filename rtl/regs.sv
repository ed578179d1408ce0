// ============================================================================
// regs.sv
// Register port, register file and status collection
// ============================================================================

module regs (
  input  logic         clk_qtr,
  input  logic         rst_qtr_n,
  input  logic         scan_en,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic         reg_ack,
  output logic [15:0]  reg_rdata,

  output logic         cfg_loop_en,
  output logic         cfg_solver_en,
  output logic [15:0]  cfg_track_en,
  output logic [7:0]   cfg_kp,
  output logic [7:0]   cfg_ki,
  output logic [7:0]   cfg_drop_thr,
  output logic [2:0]   cfg_sync_tol,
  output logic [15:0]  cfg_slope_thr,
  output logic [11:0]  cfg_blk_len,
  output logic [11:0]  cfg_off_clamp,
  output logic [15:0]  cfg_lock_thr,

  input  logic [15:0]  sts_lock,
  input  logic [15:0]  sts_drop,
  input  logic [15:0]  sts_ovf,
  input  logic [15:0]  sts_stuff_ovf,
  input  logic [15:0]  sts_nomark,
  input  logic         slope_held,
  input  logic         too_few,
  input  logic [7:0]   solve_count,
  input  logic [15:0]  freq,
  input  logic [15:0]  fit_offset,
  input  logic [15:0]  fit_slope,
  input  logic [255:0] off_data,
  input  logic         srv_update
);

  // ==========================================================================
  // Addresses
  // ==========================================================================

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_CTRL       = 8'h01;
  localparam logic [7:0] ADDR_TRACK_EN   = 8'h02;
  localparam logic [7:0] ADDR_KP         = 8'h03;
  localparam logic [7:0] ADDR_KI         = 8'h04;
  localparam logic [7:0] ADDR_DROP_THR   = 8'h05;
  localparam logic [7:0] ADDR_SYNC_TOL   = 8'h06;
  localparam logic [7:0] ADDR_SLOPE_THR  = 8'h07;
  localparam logic [7:0] ADDR_BLK_LEN    = 8'h08;
  localparam logic [7:0] ADDR_OFF_CLAMP  = 8'h09;
  localparam logic [7:0] ADDR_LOCK_THR   = 8'h0A;
  localparam logic [7:0] ADDR_LOCK       = 8'h10;
  localparam logic [7:0] ADDR_DROP       = 8'h11;
  localparam logic [7:0] ADDR_OVF        = 8'h12;
  localparam logic [7:0] ADDR_STUFF_OVF  = 8'h13;
  localparam logic [7:0] ADDR_NOMARK     = 8'h14;
  localparam logic [7:0] ADDR_SOLVE      = 8'h15;
  localparam logic [7:0] ADDR_FREQ       = 8'h16;
  localparam logic [7:0] ADDR_FIT_OFFSET = 8'h17;
  localparam logic [7:0] ADDR_FIT_SLOPE  = 8'h18;
  localparam logic [3:0] PAGE_OFFSET     = 4'h2;

  localparam logic [15:0] BLOCK_ID       = 16'h4D54;
  localparam logic [11:0] BLK_LEN_MIN    = 12'h200;
  localparam logic [11:0] OFF_CLAMP_MAX  = 12'hBFF;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  logic req_seen;
  logic access;
  logic write_access;
  logic read_access;

  sync_2ff u_sync_req (
    .clk      (clk_qtr),
    .rst_n    (rst_qtr_n),
    .data_in  (reg_req),
    .data_out (req_seen)
  );

  // reg_write, reg_addr and reg_wdata are held by the controller from before
  // reg_req rises until reg_ack is seen, so they are stable here.
  assign access       = req_seen & ~reg_ack;
  assign write_access = access & reg_write;
  assign read_access  = access & ~reg_write;

  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= req_seen;
    end
  end

  // ==========================================================================
  // Control registers
  // ==========================================================================

  logic [1:0]  ctrl_q;
  logic [15:0] track_en_q;
  logic [7:0]  kp_q;
  logic [7:0]  ki_q;
  logic [7:0]  drop_thr_q;
  logic [2:0]  sync_tol_q;
  logic [15:0] slope_thr_q;
  logic [11:0] blk_len_q;
  logic [11:0] off_clamp_q;
  logic [15:0] lock_thr_q;

  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      ctrl_q      <= 2'b11;
      track_en_q  <= 16'hFFFF;
      kp_q        <= 8'h20;
      ki_q        <= 8'h10;
      drop_thr_q  <= 8'h18;
      sync_tol_q  <= 3'h2;
      slope_thr_q <= 16'h00A0;
      blk_len_q   <= 12'h400;
      off_clamp_q <= 12'h800;
      lock_thr_q  <= 16'h0030;
    end else if (write_access) begin
      case (reg_addr)
        ADDR_CTRL:      ctrl_q      <= reg_wdata[1:0];
        ADDR_TRACK_EN:  track_en_q  <= reg_wdata;
        ADDR_KP:        kp_q        <= reg_wdata[7:0];
        ADDR_KI:        ki_q        <= reg_wdata[7:0];
        ADDR_DROP_THR:  drop_thr_q  <= reg_wdata[7:0];
        ADDR_SYNC_TOL:  sync_tol_q  <= reg_wdata[2:0];
        ADDR_SLOPE_THR: slope_thr_q <= reg_wdata;
        ADDR_BLK_LEN:   blk_len_q   <= (reg_wdata[11:9] == 3'b000) ? BLK_LEN_MIN : reg_wdata[11:0];
        ADDR_OFF_CLAMP: off_clamp_q <= reg_wdata[11:0];
        ADDR_LOCK_THR:  lock_thr_q  <= reg_wdata;
        default:        ;
      endcase
    end
  end

  assign cfg_loop_en   = ctrl_q[0];
  assign cfg_solver_en = ctrl_q[1];
  assign cfg_track_en  = track_en_q;
  assign cfg_kp        = kp_q;
  assign cfg_ki        = ki_q;
  assign cfg_drop_thr  = drop_thr_q;
  assign cfg_sync_tol  = sync_tol_q;
  assign cfg_slope_thr = slope_thr_q;
  assign cfg_blk_len   = blk_len_q;
  assign cfg_lock_thr  = lock_thr_q;

  // OFF_CLAMP reads back as written and acts as at most 0x0BFF.
  assign cfg_off_clamp = (off_clamp_q[11:10] == 2'b11) ? OFF_CLAMP_MAX : off_clamp_q;

  // ==========================================================================
  // Sticky status
  // ==========================================================================

  logic [15:0] ovf_q;
  logic [15:0] stuff_ovf_q;
  logic [15:0] nomark_q;
  logic [15:0] ovf_clear;
  logic [15:0] stuff_ovf_clear;
  logic [15:0] nomark_clear;

  assign ovf_clear       = (write_access && reg_addr == ADDR_OVF)       ? reg_wdata : 16'h0000;
  assign stuff_ovf_clear = (write_access && reg_addr == ADDR_STUFF_OVF) ? reg_wdata : 16'h0000;
  assign nomark_clear    = (write_access && reg_addr == ADDR_NOMARK)    ? reg_wdata : 16'h0000;

  // An event in the cycle of a clearing write sets its bit again.
  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      ovf_q       <= 16'h0000;
      stuff_ovf_q <= 16'h0000;
      nomark_q    <= 16'h0000;
    end else begin
      ovf_q       <= (ovf_q & ~ovf_clear) | sts_ovf;
      stuff_ovf_q <= (stuff_ovf_q & ~stuff_ovf_clear) | sts_stuff_ovf;
      nomark_q    <= (nomark_q & ~nomark_clear) | sts_nomark;
    end
  end

  // ==========================================================================
  // Offsets in effect
  // ==========================================================================

  // Clocked only on the update that follows a solve
  logic [255:0] offset_q;
  logic         clk_offset;

  clk_gate u_cg_offset (
    .clk_in      (clk_qtr),
    .enable      (srv_update),
    .test_enable (scan_en),
    .clk_out     (clk_offset)
  );

  always_ff @(posedge clk_offset or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      offset_q <= '0;
    end else begin
      offset_q <= off_data;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [15:0] read_value;

  // FREQ comes from a clk_half register. The crossing is synchronous and is
  // timed as a single clk_half cycle.
  always_comb begin
    read_value = 16'h0000;
    if (reg_addr[7:4] == PAGE_OFFSET) begin
      read_value = offset_q[16*reg_addr[3:0] +: 16];
    end else begin
      case (reg_addr)
        ADDR_ID:         read_value = BLOCK_ID;
        ADDR_CTRL:       read_value = {14'h0000, ctrl_q};
        ADDR_TRACK_EN:   read_value = track_en_q;
        ADDR_KP:         read_value = {8'h00, kp_q};
        ADDR_KI:         read_value = {8'h00, ki_q};
        ADDR_DROP_THR:   read_value = {8'h00, drop_thr_q};
        ADDR_SYNC_TOL:   read_value = {13'h0000, sync_tol_q};
        ADDR_SLOPE_THR:  read_value = slope_thr_q;
        ADDR_BLK_LEN:    read_value = {4'h0, blk_len_q};
        ADDR_OFF_CLAMP:  read_value = {4'h0, off_clamp_q};
        ADDR_LOCK_THR:   read_value = lock_thr_q;
        ADDR_LOCK:       read_value = sts_lock;
        ADDR_DROP:       read_value = sts_drop;
        ADDR_OVF:        read_value = ovf_q;
        ADDR_STUFF_OVF:  read_value = stuff_ovf_q;
        ADDR_NOMARK:     read_value = nomark_q;
        ADDR_SOLVE:      read_value = {solve_count, 6'b000000, too_few, slope_held};
        ADDR_FREQ:       read_value = freq;
        ADDR_FIT_OFFSET: read_value = fit_offset;
        ADDR_FIT_SLOPE:  read_value = fit_slope;
        default:         read_value = 16'h0000;
      endcase
    end
  end

  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      reg_rdata <= 16'h0000;
    end else if (read_access) begin
      reg_rdata <= read_value;
    end
  end

endmodule
