// ============================================================================
// solver_div.sv
// Radix-16 rounded divider for the skew fit
// ============================================================================

module solver_div #(
  parameter int NUM_BITS = 32,
  parameter int DEN_BITS = 13
) (
  input  logic                        clk_qtr,
  input  logic                        rst_qtr_n,
  input  logic                        start,
  input  logic signed [NUM_BITS-1:0]  numerator,
  input  logic        [DEN_BITS-1:0]  denominator,
  output logic        [14:0] magnitude,
  output logic               negative
);

  // ==========================================================================
  // Setup: magnitude, rounding and overflow
  // ==========================================================================

  // Half the divisor is added to the magnitude, so the quotient rounds to
  // nearest. A quotient of 2^15 or more saturates to 0x7FFF.
  logic [NUM_BITS-1:0] rounded;
  logic                overflow_next;

  assign rounded       = (numerator[NUM_BITS-1] ? ~numerator : numerator) + NUM_BITS'(numerator[NUM_BITS-1])
                       + NUM_BITS'(denominator >> 1);
  assign overflow_next = rounded >= (NUM_BITS'(denominator) << 15);

  // ==========================================================================
  // Four restoring steps per cycle
  // ==========================================================================

  logic [DEN_BITS-1:0] remainder;
  logic [15:0]         dividend;
  logic [14:0]         bits;
  logic                overflow;
  logic [DEN_BITS-1:0] remainder_next;
  logic [15:0]         dividend_next;
  logic [3:0]          digit;

  always_comb begin
    logic [DEN_BITS:0] trial;
    remainder_next = remainder;
    dividend_next  = dividend;
    for (int k = 3; k >= 0; k--) begin
      trial = {remainder_next, dividend_next[15]};
      dividend_next = {dividend_next[14:0], 1'b0};
      if (trial >= {1'b0, denominator}) begin
        trial    = trial - {1'b0, denominator};
        digit[k] = 1'b1;
      end else begin
        digit[k] = 1'b0;
      end
      remainder_next = trial[DEN_BITS-1:0];
    end
  end

  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      remainder <= '0;
      dividend  <= '0;
      bits      <= '0;
      negative  <= 1'b0;
      overflow  <= 1'b0;
    end else if (start) begin
      remainder <= rounded[16 +: DEN_BITS];
      dividend  <= rounded[15:0];
      bits      <= '0;
      negative  <= numerator[31];
      overflow  <= overflow_next;
    end else begin
      remainder <= remainder_next;
      dividend  <= dividend_next;
      bits      <= {bits[10:0], digit};
    end
  end

  // ==========================================================================
  // Saturated magnitude after the fourth step
  // ==========================================================================

  assign magnitude = overflow ? 15'h7FFF : bits;

endmodule
