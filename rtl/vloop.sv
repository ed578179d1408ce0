// ============================================================================
// vloop.sv
// Velocity loop filter and common phase
// ============================================================================

module vloop (
  input  logic        clk_smp,
  input  logic        clk_half,
  input  logic        rst_smp_n,
  input  logic        rst_half_n,
  input  logic [47:0] loop_err,
  input  logic [15:0] loop_act,
  input  logic        cfg_loop_en,
  input  logic [7:0]  cfg_kp,
  input  logic [7:0]  cfg_ki,
  input  logic [15:0] cfg_lock_thr,
  output logic [63:0] loop_phase,
  output logic [15:0] freq,
  output logic        loop_lock
);

  // ==========================================================================
  // Integrator bounds, 2^-24 sample per clk_smp cycle
  // ==========================================================================

  localparam logic signed [22:0] INTEG_LOW  = 23'sd0;
  localparam logic signed [22:0] INTEG_HIGH = 23'sd2064384;
  localparam logic signed [13:0] STEP_LOW   = -14'sd1024;
  localparam logic signed [13:0] STEP_HIGH  = 14'sd1024;

  // ==========================================================================
  // Spine input registers (clk_smp)
  // ==========================================================================

  logic signed [11:0] err_in   [4];
  logic signed [11:0] err_prev [4];
  logic        [15:0] act_in;
  logic        [15:0] act_prev;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      for (int p = 0; p < 4; p++) begin
        err_in[p]   <= '0;
        err_prev[p] <= '0;
      end
      act_in   <= '0;
      act_prev <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        err_in[p]   <= loop_err[12*p +: 12];
        err_prev[p] <= err_in[p];
      end
      act_in   <= loop_act;
      act_prev <= act_in;
    end
  end

  // ==========================================================================
  // Pair sum into clk_half
  // ==========================================================================

  // Every clk_half edge takes the two clk_smp values before it, so each
  // partition error is counted exactly once.
  logic signed [12:0] pair [4];
  logic        [15:0] act_pair;

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      for (int p = 0; p < 4; p++) begin
        pair[p] <= '0;
      end
      act_pair <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        pair[p] <= 13'(err_in[p]) + 13'(err_prev[p]);
      end
      act_pair <= act_in | act_prev;
    end
  end

  // ==========================================================================
  // Partition sum and active count
  // ==========================================================================

  logic signed [14:0] total;
  logic        [4:0]  count;
  logic        [4:0]  count_next;

  always_comb begin
    count_next = '0;
    for (int t = 0; t < 16; t++) begin
      count_next = count_next + 5'(act_pair[t]);
    end
  end

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      total <= '0;
      count <= '0;
    end else begin
      total <= 15'(pair[0]) + 15'(pair[1]) + 15'(pair[2]) + 15'(pair[3]);
      count <= count_next;
    end
  end

  // ==========================================================================
  // Scaling by one over the active count
  // ==========================================================================

  logic        [8:0]  reciprocal;
  logic signed [23:0] scaled;
  logic signed [11:0] error;
  logic               hold3;
  logic               hold_next;

  always_comb begin
    case (count)
      5'd1:    reciprocal = 9'd256;
      5'd2:    reciprocal = 9'd128;
      5'd3:    reciprocal = 9'd85;
      5'd4:    reciprocal = 9'd64;
      5'd5:    reciprocal = 9'd51;
      5'd6:    reciprocal = 9'd43;
      5'd7:    reciprocal = 9'd37;
      5'd8:    reciprocal = 9'd32;
      5'd9:    reciprocal = 9'd28;
      5'd10:   reciprocal = 9'd26;
      5'd11:   reciprocal = 9'd23;
      5'd12:   reciprocal = 9'd21;
      5'd13:   reciprocal = 9'd20;
      5'd14:   reciprocal = 9'd18;
      5'd15:   reciprocal = 9'd17;
      default: reciprocal = 9'd16;
    endcase
  end

  assign scaled    = total * $signed({1'b0, reciprocal}) + 24'sd128;
  assign hold_next = !cfg_loop_en || (count == 5'd0);

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      error <= '0;
      hold3 <= 1'b1;
    end else begin
      error <= hold_next ? 12'sd0 : scaled[19:8];
      hold3 <= hold_next;
    end
  end

  // ==========================================================================
  // Gain products and error magnitude filter
  // ==========================================================================

  logic signed [19:0] prop_product;
  logic signed [12:0] prop;
  logic signed [19:0] increment;
  logic        [11:0] magnitude;
  logic        [14:0] mean_acc;
  logic               hold4;

  assign prop_product = error * $signed({1'b0, cfg_kp}) + 20'sd64;
  assign magnitude    = error[11] ? 12'(-error) : 12'(error);

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      prop      <= '0;
      increment <= '0;
      mean_acc  <= '0;
      hold4     <= 1'b1;
    end else begin
      prop      <= prop_product[19:7];
      increment <= error * $signed({1'b0, cfg_ki});
      mean_acc  <= mean_acc + 15'(magnitude) - 15'(mean_acc[14:4]);
      hold4     <= hold3;
    end
  end

  // ==========================================================================
  // Integrator, phase step and lock
  // ==========================================================================

  logic        [20:0] integ;
  logic signed [22:0] integ_sum;
  logic signed [13:0] step_sum;
  logic signed [11:0] step;
  logic        [7:0]  lock_count;
  logic               lock_fail;

  assign integ_sum = $signed({2'b00, integ}) + 23'(increment);
  assign step_sum  = $signed({5'd0, integ[20:12]}) + 14'(prop);
  assign lock_fail = hold4 || ({5'd0, mean_acc[14:4]} >= cfg_lock_thr);

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      integ      <= '0;
      step       <= '0;
      lock_count <= '0;
      loop_lock  <= 1'b0;
    end else begin
      if (integ_sum < INTEG_LOW) begin
        integ <= 21'(INTEG_LOW);
      end else if (integ_sum > INTEG_HIGH) begin
        integ <= 21'(INTEG_HIGH);
      end else begin
        integ <= integ_sum[20:0];
      end

      if (step_sum < STEP_LOW) begin
        step <= 12'(STEP_LOW);
      end else if (step_sum > STEP_HIGH) begin
        step <= 12'(STEP_HIGH);
      end else begin
        step <= step_sum[11:0];
      end

      if (lock_fail) begin
        lock_count <= '0;
        loop_lock  <= 1'b0;
      end else if (lock_count == 8'd255) begin
        loop_lock  <= 1'b1;
      end else begin
        lock_count <= lock_count + 8'd1;
      end
    end
  end

  assign freq = {7'd0, integ[20:12]};

  // ==========================================================================
  // Common phase, one accumulator per partition (clk_smp)
  // ==========================================================================

  // The step is applied on every clk_smp edge, so the phase moves by at most
  // 0x400 per sample cycle and by twice the step per clk_half cycle.
  logic [15:0] phase [4];

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      for (int p = 0; p < 4; p++) begin
        phase[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        phase[p] <= phase[p] + 16'(step);
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_phase
    assign loop_phase[16*p +: 16] = phase[p];
  end

endmodule
