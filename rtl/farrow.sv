// ============================================================================
// farrow.sv
// Cubic Farrow interpolator with a two-sample stuff slack
// ============================================================================

module farrow
  import farrow_coef_pkg::*;
#(
  parameter int NTAPS = 4
) (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic [7:0]  sample,
  input  logic [11:0] mu,
  input  logic [1:0]  win,
  input  logic        emit,
  input  logic [1:0]  skip,
  output logic [7:0]  y,
  output logic        y_valid,
  output logic [1:0]  y_skip
);

  localparam int CENTRE = (NTAPS - 1) / 2;
  localparam int SHIFT  = COEF_FRAC - HORNER_FRAC;
  localparam int W_V1   = width_v1(NTAPS);
  localparam int W_V2   = width_v2(NTAPS);
  localparam int W_V3   = width_v3(NTAPS);
  localparam int W_A1   = W_V1 - SHIFT;
  localparam int W_A2   = W_V2 - SHIFT;
  localparam int W_A3   = W_V3 - SHIFT;
  localparam int W_H2   = width_h2(NTAPS);
  localparam int W_H1   = width_h1(NTAPS);
  localparam int W_H0   = width_h0(NTAPS);
  localparam int W_V0   = 8 + HORNER_FRAC;

  // Carry-save vectors hold each product and addend modulo 2^(T_*), which
  // keeps every bit of the result above the MU_BITS fraction bits.
  localparam int T_H2 = W_H2 + MU_BITS;
  localparam int T_H1 = W_H1 + MU_BITS;
  localparam int T_H0 = W_H0 + HORNER_FRAC + MU_BITS;

  // Branch rows
  // Every nonzero digit of a coefficient in canonical signed-digit form gives
  // one row, the tap or its inverse shifted by the digit position. Each row
  // carries its tap as eight bits with the sign bit inverted, which adds
  // 2^7 in place of the sign extension. The constant row removes these
  // offsets and adds the ones that complete the negations.
  localparam int DIGITS = 10;

  function automatic int coef(input int branch, input int tap);
    case (branch)
      1: return coef1(NTAPS, tap);
      2: return coef2(NTAPS, tap);
      default: return coef3(NTAPS, tap);
    endcase
  endfunction

  function automatic int digit(input int value, input int position);
    int rest;
    int result;
    rest = value;
    result = 0;
    for (int p = 0; p <= position; p++) begin
      result = (rest % 2 == 0) ? 0 : 2 - (((rest % 4) + 4) % 4);
      rest = (rest - result) / 2;
    end
    return result;
  endfunction

  function automatic int largest(input int first, input int second);
    return first > second ? first : second;
  endfunction

  function automatic int row_count(input int branch);
    int count;
    count = 1;
    for (int m = 0; m < NTAPS; m++) begin
      for (int p = 0; p < DIGITS; p++) begin
        if (digit(coef(branch, m), p) != 0) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  localparam int ROWS_V1  = row_count(1);
  localparam int ROWS_V2  = row_count(2);
  localparam int ROWS_V3  = row_count(3);
  localparam int ROWS_H   = MU_BITS + 2;
  localparam int MAX_ROWS = largest(largest(ROWS_V1, ROWS_V2), largest(ROWS_V3, ROWS_H));
  localparam int WIDE     = 32;

  function automatic logic [MAX_ROWS-1:0][WIDE-1:0] branch_rows(input int branch, input logic [NTAPS-1:0][7:0] taps);
    logic [MAX_ROWS-1:0][WIDE-1:0] rows;
    logic [WIDE-1:0]               correction;
    int index;
    int value;
    rows = '0;
    correction = '0;
    index = 0;
    for (int m = 0; m < NTAPS; m++) begin
      for (int p = 0; p < DIGITS; p++) begin
        value = digit(coef(branch, m), p);
        if (value != 0) begin
          if (value > 0) begin
            rows[index] = WIDE'({~taps[m][7], taps[m][6:0]}) << p;
          end else begin
            rows[index] = WIDE'({taps[m][7], ~taps[m][6:0]}) << p;
            correction = correction + (WIDE'(1) << p);
          end
          correction = correction - (WIDE'(1) << (7 + p));
          index++;
        end
      end
    end
    rows[index] = correction;
    return rows;
  endfunction

  // Horner rows
  // Row j holds the value when bit j of the factor is set and 2^(width-1)
  // otherwise, with the sign bit inverted as for the branch rows. The addend
  // follows, and the constant row removes all offsets.
  function automatic logic [MAX_ROWS-1:0][WIDE-1:0] product_rows(input logic [WIDE-1:0] value,
                                                                 input int                width,
                                                                 input logic [MU_BITS-1:0] factor,
                                                                 input logic [WIDE-1:0] addend,
                                                                 input int                addend_width);
    logic [MAX_ROWS-1:0][WIDE-1:0] rows;
    logic [WIDE-1:0]               field;
    logic [WIDE-1:0]               correction;
    rows = '0;
    correction = '0;
    field = '0;
    for (int b = 0; b < width - 1; b++) begin
      field[b] = value[b];
    end
    field[width-1] = ~value[width-1];
    for (int j = 0; j < MU_BITS; j++) begin
      rows[j] = (factor[j] ? field : WIDE'(1) << (width - 1)) << j;
      correction = correction - (WIDE'(1) << (width - 1 + j));
    end
    field = '0;
    for (int b = 0; b < addend_width - 1; b++) begin
      field[b] = addend[b];
    end
    field[addend_width-1] = ~addend[addend_width-1];
    rows[MU_BITS] = field << MU_BITS;
    correction = correction - (WIDE'(1) << (addend_width - 1 + MU_BITS));
    rows[MU_BITS+1] = correction;
    return rows;
  endfunction

  // Carry-save tree
  // Rows are taken three at a time from the head of a queue and their sum and
  // carry go to its tail, which gives a Wallace tree of full-adder rows.
  function automatic logic [1:0][WIDE-1:0] carry_save(input logic [MAX_ROWS-1:0][WIDE-1:0] rows, input int count);
    logic [3*MAX_ROWS-1:0][WIDE-1:0] queue;
    queue = '0;
    queue[MAX_ROWS-1:0] = rows;
    for (int k = 0; k < MAX_ROWS - 2; k++) begin
      if (k < count - 2) begin
        queue[count + 2*k] = queue[3*k] ^ queue[3*k + 1] ^ queue[3*k + 2];
        queue[count + 2*k + 1] = ((queue[3*k] & queue[3*k + 1]) | (queue[3*k] & queue[3*k + 2]) | (queue[3*k + 1] & queue[3*k + 2])) << 1;
      end
    end
    return {queue[3*count - 5], queue[3*count - 6]};
  endfunction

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
  logic [NTAPS-1:0][7:0] window;
  logic [MU_BITS-1:0]    mu_1;
  logic                  valid_1;
  logic [1:0]            skip_1;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      window <= '0;
      mu_1 <= '0;
      valid_1 <= 1'b0;
      skip_1 <= '0;
    end else begin
      for (int m = 0; m < NTAPS; m++) begin
        window[m] <= line[32'(win) + NTAPS - 1 - m];
      end
      mu_1 <= mu[11 -: MU_BITS];
      valid_1 <= emit;
      skip_1 <= skip;
    end
  end

  // Stage 2: branch sums in carry-save form
  logic [1:0][WIDE-1:0]  save_v1;
  logic [1:0][WIDE-1:0]  save_v2;
  logic [1:0][WIDE-1:0]  save_v3;
  logic [W_V1-1:0]       sum1_2;
  logic [W_V1-1:0]       carry1_2;
  logic [W_V2-1:0]       sum2_2;
  logic [W_V2-1:0]       carry2_2;
  logic [W_V3-1:0]       sum3_2;
  logic [W_V3-1:0]       carry3_2;
  logic signed [7:0]     centre_2;
  logic [MU_BITS-1:0]    mu_2;
  logic                  valid_2;
  logic [1:0]            skip_2;

  assign save_v1 = carry_save(branch_rows(1, window), ROWS_V1);
  assign save_v2 = carry_save(branch_rows(2, window), ROWS_V2);
  assign save_v3 = carry_save(branch_rows(3, window), ROWS_V3);

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      sum1_2 <= '0;
      carry1_2 <= '0;
      sum2_2 <= '0;
      carry2_2 <= '0;
      sum3_2 <= '0;
      carry3_2 <= '0;
      centre_2 <= '0;
      mu_2 <= '0;
      valid_2 <= 1'b0;
      skip_2 <= '0;
    end else begin
      sum1_2 <= save_v1[0][W_V1-1:0];
      carry1_2 <= save_v1[1][W_V1-1:0];
      sum2_2 <= save_v2[0][W_V2-1:0];
      carry2_2 <= save_v2[1][W_V2-1:0];
      sum3_2 <= save_v3[0][W_V3-1:0];
      carry3_2 <= save_v3[1][W_V3-1:0];
      centre_2 <= window[CENTRE];
      mu_2 <= mu_1;
      valid_2 <= valid_1;
      skip_2 <= skip_1;
    end
  end

  // Stage 3: branch values, truncated to HORNER_FRAC fraction bits
  logic [W_V1-1:0] v1_2;
  logic [W_V2-1:0] v2_2;
  logic [W_V3-1:0] v3_2;

  assign v1_2 = sum1_2 + carry1_2;
  assign v2_2 = sum2_2 + carry2_2;
  assign v3_2 = sum3_2 + carry3_2;

  logic signed [W_A1-1:0] a1_3;
  logic signed [W_A2-1:0] a2_3;
  logic signed [W_A3-1:0] a3_3;
  logic signed [7:0]      centre_3;
  logic [MU_BITS-1:0]     mu_3;
  logic                   valid_3;
  logic [1:0]             skip_3;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      a1_3 <= '0;
      a2_3 <= '0;
      a3_3 <= '0;
      centre_3 <= '0;
      mu_3 <= '0;
      valid_3 <= 1'b0;
      skip_3 <= '0;
    end else begin
      a1_3 <= v1_2[W_V1-1:SHIFT];
      a2_3 <= v2_2[W_V2-1:SHIFT];
      a3_3 <= v3_2[W_V3-1:SHIFT];
      centre_3 <= centre_2;
      mu_3 <= mu_2;
      valid_3 <= valid_2;
      skip_3 <= skip_2;
    end
  end

  // Stage 4: a3 * M + a2 in carry-save form
  logic [1:0][WIDE-1:0] save_h2;
  logic [T_H2-1:0]      sum_4;
  logic [T_H2-1:0]      carry_4;
  logic signed [W_A1-1:0] a1_4;
  logic signed [7:0]      centre_4;
  logic [MU_BITS-1:0]     mu_4;
  logic                   valid_4;
  logic [1:0]             skip_4;

  assign save_h2 = carry_save(product_rows(WIDE'(a3_3), W_A3, mu_3, WIDE'(a2_3), W_A2), ROWS_H);

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      sum_4 <= '0;
      carry_4 <= '0;
      a1_4 <= '0;
      centre_4 <= '0;
      mu_4 <= '0;
      valid_4 <= 1'b0;
      skip_4 <= '0;
    end else begin
      sum_4 <= save_h2[0][T_H2-1:0];
      carry_4 <= save_h2[1][T_H2-1:0];
      a1_4 <= a1_3;
      centre_4 <= centre_3;
      mu_4 <= mu_3;
      valid_4 <= valid_3;
      skip_4 <= skip_3;
    end
  end

  // Stage 5: h2
  logic [T_H2-1:0]        total_h2;
  logic signed [W_H2-1:0] h2_5;
  logic signed [W_A1-1:0] a1_5;
  logic signed [7:0]      centre_5;
  logic [MU_BITS-1:0]     mu_5;
  logic                   valid_5;
  logic [1:0]             skip_5;

  assign total_h2 = sum_4 + carry_4;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      h2_5 <= '0;
      a1_5 <= '0;
      centre_5 <= '0;
      mu_5 <= '0;
      valid_5 <= 1'b0;
      skip_5 <= '0;
    end else begin
      h2_5 <= total_h2[T_H2-1:MU_BITS];
      a1_5 <= a1_4;
      centre_5 <= centre_4;
      mu_5 <= mu_4;
      valid_5 <= valid_4;
      skip_5 <= skip_4;
    end
  end

  // Stage 6: h2 * M + a1 in carry-save form
  logic [1:0][WIDE-1:0] save_h1;
  logic [T_H1-1:0]      sum_6;
  logic [T_H1-1:0]      carry_6;
  logic signed [7:0]    centre_6;
  logic [MU_BITS-1:0]   mu_6;
  logic                 valid_6;
  logic [1:0]           skip_6;

  assign save_h1 = carry_save(product_rows(WIDE'(h2_5), W_H2, mu_5, WIDE'(a1_5), W_A1), ROWS_H);

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      sum_6 <= '0;
      carry_6 <= '0;
      centre_6 <= '0;
      mu_6 <= '0;
      valid_6 <= 1'b0;
      skip_6 <= '0;
    end else begin
      sum_6 <= save_h1[0][T_H1-1:0];
      carry_6 <= save_h1[1][T_H1-1:0];
      centre_6 <= centre_5;
      mu_6 <= mu_5;
      valid_6 <= valid_5;
      skip_6 <= skip_5;
    end
  end

  // Stage 7: h1
  logic [T_H1-1:0]        total_h1;
  logic signed [W_H1-1:0] h1_7;
  logic signed [7:0]      centre_7;
  logic [MU_BITS-1:0]     mu_7;
  logic                   valid_7;
  logic [1:0]             skip_7;

  assign total_h1 = sum_6 + carry_6;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      h1_7 <= '0;
      centre_7 <= '0;
      mu_7 <= '0;
      valid_7 <= 1'b0;
      skip_7 <= '0;
    end else begin
      h1_7 <= total_h1[T_H1-1:MU_BITS];
      centre_7 <= centre_6;
      mu_7 <= mu_6;
      valid_7 <= valid_6;
      skip_7 <= skip_6;
    end
  end

  // Stage 8: h1 * M + v0 in carry-save form
  // v0 carries half an LSB for the rounding and one unit more, which centres
  // the error of the truncated intermediate values.
  logic [W_V0-1:0]        v0_7;
  logic [1:0][WIDE-1:0]   save_h0;
  logic [T_H0-1:0]        sum_8;
  logic [T_H0-1:0]        carry_8;
  logic                   valid_8;
  logic [1:0]             skip_8;

  assign v0_7 = {centre_7, HORNER_FRAC'((1 << (HORNER_FRAC - 1)) + 1)};
  assign save_h0 = carry_save(product_rows(WIDE'(h1_7), W_H1, mu_7, WIDE'(v0_7), W_V0), ROWS_H);

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      sum_8 <= '0;
      carry_8 <= '0;
      valid_8 <= 1'b0;
      skip_8 <= '0;
    end else begin
      sum_8 <= save_h0[0][T_H0-1:0];
      carry_8 <= save_h0[1][T_H0-1:0];
      valid_8 <= valid_7;
      skip_8 <= skip_7;
    end
  end

  // Stage 9: h0, the interpolant before saturation
  logic [T_H0-1:0]        total_h0;
  logic signed [W_H0-1:0] h0_9;
  logic                   valid_9;
  logic [1:0]             skip_9;

  assign total_h0 = sum_8 + carry_8;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      h0_9 <= '0;
      valid_9 <= 1'b0;
      skip_9 <= '0;
    end else begin
      h0_9 <= total_h0[T_H0-1:MU_BITS+HORNER_FRAC];
      valid_9 <= valid_8;
      skip_9 <= skip_8;
    end
  end

  // Stage 10: saturation
  logic over;
  logic under;

  assign over = ~h0_9[W_H0-1] & (h0_9[W_H0-2:7] != '0);
  assign under = h0_9[W_H0-1] & (h0_9[W_H0-2:7] != '1);

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      y <= '0;
      y_valid <= 1'b0;
      y_skip <= '0;
    end else begin
      if (over) begin
        y <= 8'h7F;
      end else if (under) begin
        y <= 8'h80;
      end else begin
        y <= h0_9[7:0];
      end
      y_valid <= valid_9;
      y_skip <= skip_9;
    end
  end

endmodule
