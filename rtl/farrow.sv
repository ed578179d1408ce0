// ============================================================================
// farrow.sv
// Cubic Farrow interpolator with a two-sample stuff slack
// ============================================================================

module farrow
  import farrow_coef_pkg::*;
#(
  parameter int NTAPS = 6
) (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic [7:0]  sample,
  input  logic [11:0] mu,
  input  logic [1:0]  win,
  input  logic        emit,
  output logic [7:0]  y,
  output logic        y_valid
);

  localparam int CENTRE = (NTAPS - 1) / 2;
  localparam int HALF   = NTAPS / 2;
  localparam int SPLIT  = MU_BITS / 2;
  localparam int W_V1   = width_v1(NTAPS);
  localparam int W_V2   = width_v2(NTAPS);
  localparam int W_V3   = width_v3(NTAPS);
  localparam int W_H2   = width_h2(NTAPS);
  localparam int W_H1   = width_h1(NTAPS);
  localparam int W_H0   = width_h0(NTAPS);

  // Sums are formed modulo 2^(MU_BITS + result width), which holds every
  // bit kept after the shift because each result is within its width.
  localparam int T_H2 = W_H2 + MU_BITS;
  localparam int T_H1 = W_H1 + MU_BITS;
  localparam int T_H0 = W_H0 + MU_BITS;

  // Delay line
  logic [NTAPS+1:0][7:0] line;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      line <= '0;
    end else begin
      line <= {line[NTAPS:0], sample};
    end
  end

  // Stage 1: window
  logic signed [7:0]   window [NTAPS];
  logic [MU_BITS-1:0]  mu_1;
  logic                valid_1;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      for (int m = 0; m < NTAPS; m++) begin
        window[m] <= '0;
      end
      mu_1 <= '0;
      valid_1 <= 1'b0;
    end else begin
      for (int m = 0; m < NTAPS; m++) begin
        window[m] <= line[32'(win) + NTAPS - 1 - m];
      end
      mu_1 <= mu[11 -: MU_BITS];
      valid_1 <= emit;
    end
  end

  // Stage 2: half sums of branches 1 and 2
  logic signed [W_V1-1:0] low1_next;
  logic signed [W_V1-1:0] high1_next;
  logic signed [W_V2-1:0] low2_next;
  logic signed [W_V2-1:0] high2_next;

  always_comb begin
    low1_next = '0;
    high1_next = '0;
    low2_next = '0;
    high2_next = '0;
    for (int m = 0; m < HALF; m++) begin
      low1_next = low1_next + W_V1'(window[m]) * W_V1'(coef1(NTAPS, m));
      low2_next = low2_next + W_V2'(window[m]) * W_V2'(coef2(NTAPS, m));
    end
    for (int m = HALF; m < NTAPS; m++) begin
      high1_next = high1_next + W_V1'(window[m]) * W_V1'(coef1(NTAPS, m));
      high2_next = high2_next + W_V2'(window[m]) * W_V2'(coef2(NTAPS, m));
    end
  end

  logic signed [W_V1-1:0] low1_2;
  logic signed [W_V1-1:0] high1_2;
  logic signed [W_V2-1:0] low2_2;
  logic signed [W_V2-1:0] high2_2;
  logic signed [7:0]      centre_2;
  logic signed [8:0]      slope_2;
  logic [MU_BITS-1:0]     mu_2;
  logic                   valid_2;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      low1_2 <= '0;
      high1_2 <= '0;
      low2_2 <= '0;
      high2_2 <= '0;
      centre_2 <= '0;
      slope_2 <= '0;
      mu_2 <= '0;
      valid_2 <= 1'b0;
    end else begin
      low1_2 <= low1_next;
      high1_2 <= high1_next;
      low2_2 <= low2_next;
      high2_2 <= high2_next;
      centre_2 <= window[CENTRE];
      slope_2 <= 9'(window[CENTRE+1]) - 9'(window[CENTRE]);
      mu_2 <= mu_1;
      valid_2 <= valid_1;
    end
  end

  // Stage 3: branch values
  logic signed [W_V1-1:0] v1_3;
  logic signed [W_V2-1:0] v2_3;
  logic signed [W_V3-1:0] v3_3;
  logic signed [7:0]      centre_3;
  logic [MU_BITS-1:0]     mu_3;
  logic                   valid_3;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      v1_3 <= '0;
      v2_3 <= '0;
      v3_3 <= '0;
      centre_3 <= '0;
      mu_3 <= '0;
      valid_3 <= 1'b0;
    end else begin
      v1_3 <= low1_2 + high1_2;
      v2_3 <= low2_2 + high2_2;
      v3_3 <= (W_V3'(slope_2) <<< COEF_FRAC) - W_V3'(low1_2) - W_V3'(high1_2) - W_V3'(low2_2) - W_V3'(high2_2);
      centre_3 <= centre_2;
      mu_3 <= mu_2;
      valid_3 <= valid_2;
    end
  end

  // Stage 4: products of v3
  logic signed [W_V3+SPLIT-1:0]   upper_4;
  logic signed [W_V3+SPLIT-1:0]   lower_4;
  logic signed [W_V2-1:0]         v2_4;
  logic signed [W_V1-1:0]         v1_4;
  logic signed [7:0]              centre_4;
  logic [MU_BITS-1:0]             mu_4;
  logic                           valid_4;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      upper_4 <= '0;
      lower_4 <= '0;
      v2_4 <= '0;
      v1_4 <= '0;
      centre_4 <= '0;
      mu_4 <= '0;
      valid_4 <= 1'b0;
    end else begin
      upper_4 <= v3_3 * $signed({1'b0, mu_3[MU_BITS-1:SPLIT]});
      lower_4 <= v3_3 * $signed({1'b0, mu_3[SPLIT-1:0]});
      v2_4 <= v2_3;
      v1_4 <= v1_3;
      centre_4 <= centre_3;
      mu_4 <= mu_3;
      valid_4 <= valid_3;
    end
  end

  // Stage 5: h2
  logic signed [T_H2-1:0] sum_h2;
  logic signed [W_H2-1:0] h2_5;
  logic signed [W_V1-1:0] v1_5;
  logic signed [7:0]      centre_5;
  logic [MU_BITS-1:0]     mu_5;
  logic                   valid_5;

  assign sum_h2 = (T_H2'(upper_4) <<< SPLIT) + T_H2'(lower_4) + (T_H2'(v2_4) <<< MU_BITS);

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      h2_5 <= '0;
      v1_5 <= '0;
      centre_5 <= '0;
      mu_5 <= '0;
      valid_5 <= 1'b0;
    end else begin
      h2_5 <= sum_h2[T_H2-1:MU_BITS];
      v1_5 <= v1_4;
      centre_5 <= centre_4;
      mu_5 <= mu_4;
      valid_5 <= valid_4;
    end
  end

  // Stage 6: products of h2
  logic signed [W_H2+SPLIT-1:0] upper_6;
  logic signed [W_H2+SPLIT-1:0] lower_6;
  logic signed [W_V1-1:0]     v1_6;
  logic signed [7:0]          centre_6;
  logic [MU_BITS-1:0]         mu_6;
  logic                       valid_6;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      upper_6 <= '0;
      lower_6 <= '0;
      v1_6 <= '0;
      centre_6 <= '0;
      mu_6 <= '0;
      valid_6 <= 1'b0;
    end else begin
      upper_6 <= h2_5 * $signed({1'b0, mu_5[MU_BITS-1:SPLIT]});
      lower_6 <= h2_5 * $signed({1'b0, mu_5[SPLIT-1:0]});
      v1_6 <= v1_5;
      centre_6 <= centre_5;
      mu_6 <= mu_5;
      valid_6 <= valid_5;
    end
  end

  // Stage 7: h1
  logic signed [T_H1-1:0] sum_h1;
  logic signed [W_H1-1:0] h1_7;
  logic signed [7:0]      centre_7;
  logic [MU_BITS-1:0]     mu_7;
  logic                   valid_7;

  assign sum_h1 = (T_H1'(upper_6) <<< SPLIT) + T_H1'(lower_6) + (T_H1'(v1_6) <<< MU_BITS);

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      h1_7 <= '0;
      centre_7 <= '0;
      mu_7 <= '0;
      valid_7 <= 1'b0;
    end else begin
      h1_7 <= sum_h1[T_H1-1:MU_BITS];
      centre_7 <= centre_6;
      mu_7 <= mu_6;
      valid_7 <= valid_6;
    end
  end

  // Stage 8: products of h1
  logic signed [W_H1+SPLIT-1:0] upper_8;
  logic signed [W_H1+SPLIT-1:0] lower_8;
  logic signed [7:0]          centre_8;
  logic                       valid_8;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      upper_8 <= '0;
      lower_8 <= '0;
      centre_8 <= '0;
      valid_8 <= 1'b0;
    end else begin
      upper_8 <= h1_7 * $signed({1'b0, mu_7[MU_BITS-1:SPLIT]});
      lower_8 <= h1_7 * $signed({1'b0, mu_7[SPLIT-1:0]});
      centre_8 <= centre_7;
      valid_8 <= valid_7;
    end
  end

  // Stage 9: h0 shifted, with the rounding offset in v0
  logic signed [T_H0-1:0] v0_8;
  logic signed [T_H0-1:0] sum_h0;
  logic signed [W_H0-COEF_FRAC-1:0] h0_9;
  logic                             valid_9;

  assign v0_8 = (T_H0'(centre_8) <<< (MU_BITS + COEF_FRAC)) + (T_H0'(1) <<< (MU_BITS + COEF_FRAC - 1));
  assign sum_h0 = (T_H0'(upper_8) <<< SPLIT) + T_H0'(lower_8) + v0_8;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      h0_9 <= '0;
      valid_9 <= 1'b0;
    end else begin
      h0_9 <= sum_h0[T_H0-1:MU_BITS+COEF_FRAC];
      valid_9 <= valid_8;
    end
  end

  // Stage 10: saturation
  logic over;
  logic under;

  assign over = ~h0_9[W_H0-COEF_FRAC-1] & (h0_9[W_H0-COEF_FRAC-2:7] != '0);
  assign under = h0_9[W_H0-COEF_FRAC-1] & (h0_9[W_H0-COEF_FRAC-2:7] != '1);

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      y <= '0;
      y_valid <= 1'b0;
    end else begin
      if (over) begin
        y <= 8'h7F;
      end else if (under) begin
        y <= 8'h80;
      end else begin
        y <= h0_9[7:0];
      end
      y_valid <= valid_9;
    end
  end

endmodule
