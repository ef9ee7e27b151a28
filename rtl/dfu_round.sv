// ============================================================================
// dfu_round.sv  Decimal128 round, exponent and flags
// ============================================================================

module dfu_round (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             valid_in,
  input  logic [67:0][3:0] digits,
  input  logic [6:0]       digit_count,
  input  logic             sign_in,
  input  logic [14:0]      exp_sum,
  input  logic [1:0]       cls_in,
  input  logic             invalid,
  input  logic [2:0]       rm,
  output logic             valid_out,
  output logic [33:0][3:0] coeff,
  output logic [13:0]      exponent,
  output logic             sign_out,
  output logic [1:0]       cls_out,
  output logic [3:0]       flags
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Biased exponent sums, exp_sum = q_a + q_b + 2 * 6176
  localparam int PRECISION       = 34;
  localparam int PRODUCT_DIGITS  = 68;
  localparam int BIAS            = 6176;
  localparam int EXPONENT_TOP    = 12287;
  localparam int SUBNORMAL_BELOW = BIAS + PRECISION;
  localparam int OVERFLOW_ABOVE  = EXPONENT_TOP + BIAS + PRECISION;
  localparam int FOLD_ABOVE      = EXPONENT_TOP + BIAS;
  localparam int WINDOW_CENTER   = PRECISION - 1;
  localparam int SHIFT_LIMIT     = PRODUCT_DIGITS + 1;
  localparam int EXTENDED_DIGITS = PRECISION + PRODUCT_DIGITS;

  localparam logic [1:0] CLS_FINITE   = 2'd0;
  localparam logic [1:0] CLS_INFINITY = 2'd1;

  localparam logic [2:0] RM_HALF_AWAY       = 3'd1;
  localparam logic [2:0] RM_TOWARD_ZERO     = 3'd2;
  localparam logic [2:0] RM_TOWARD_POSITIVE = 3'd3;
  localparam logic [2:0] RM_TOWARD_NEGATIVE = 3'd4;

  // ==========================================================================
  // Align
  // ==========================================================================

  // The shifter selects coefficient digit k from product digit k + s. The
  // window position is s + 33, so it runs from 0 (fold-down by 33 digits)
  // through 33 (no shift) to 102 (every digit beyond the round digit).

  logic               special;
  logic               nonzero;
  logic signed [16:0] magnitude_sum;
  logic signed [16:0] excess_digits;
  logic signed [16:0] tiny_shift;
  logic signed [16:0] fold_shift;
  logic signed [16:0] right_shift;
  logic               subnormal;
  logic               overflow_early;
  logic               round_needed;
  logic               fold;
  logic [6:0]         window;
  logic [13:0]        aligned_exponent;

  assign special        = cls_in != CLS_FINITE;
  assign nonzero        = digit_count != 7'd0;
  assign magnitude_sum  = 17'(digit_count) + 17'(exp_sum);
  assign excess_digits  = 17'(digit_count) - 17'(PRECISION);
  assign tiny_shift     = 17'(BIAS) - 17'(exp_sum);
  assign fold_shift     = 17'(exp_sum) - 17'(FOLD_ABOVE);
  assign subnormal      = magnitude_sum < 17'(SUBNORMAL_BELOW);
  assign overflow_early = nonzero & (magnitude_sum > 17'(OVERFLOW_ABOVE));
  assign right_shift    = subnormal ? tiny_shift : excess_digits;
  assign round_needed   = right_shift > 17'sd0;
  assign fold           = fold_shift > 17'sd0;

  // window position
  always_comb begin
    if (special) begin
      window = 7'(WINDOW_CENTER);
    end else if (round_needed) begin
      window = right_shift > 17'(SHIFT_LIMIT) ? 7'(WINDOW_CENTER + SHIFT_LIMIT)
                                              : 7'(WINDOW_CENTER + right_shift);
    end else if (fold) begin
      window = fold_shift > 17'(WINDOW_CENTER) ? 7'd0 : 7'(WINDOW_CENTER - fold_shift);
    end else begin
      window = 7'(WINDOW_CENTER);
    end
  end

  // exponent before carry-out
  always_comb begin
    if (round_needed) begin
      aligned_exponent = subnormal ? 14'd0 : 14'(magnitude_sum - 17'(SUBNORMAL_BELOW));
    end else if (fold) begin
      aligned_exponent = 14'(EXPONENT_TOP);
    end else begin
      aligned_exponent = 14'(17'(exp_sum) - 17'(BIAS));
    end
  end

  // align register
  logic             shift_valid;
  logic             shift_clk;
  logic [67:0][3:0] shift_digits;
  logic [6:0]       shift_window;
  logic [13:0]      shift_exponent;
  logic             shift_subnormal;
  logic             shift_overflow;
  logic             shift_sign;
  logic [1:0]       shift_cls;
  logic             shift_invalid;
  logic [2:0]       shift_rm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= valid_in;
    end
  end

  dfu_icg shift_gate (
    .clk         (clk),
    .enable      (valid_in),
    .test_enable (test_enable),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift_digits    <= digits;
    shift_window    <= window;
    shift_exponent  <= aligned_exponent;
    shift_subnormal <= subnormal & nonzero & ~special;
    shift_overflow  <= overflow_early & ~special;
    shift_sign      <= sign_in;
    shift_cls       <= cls_in;
    shift_invalid   <= invalid;
    shift_rm        <= rm;
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Extended digit i holds product digit i - 34, so window digit 0 is the
  // round digit and window digits 1..34 are the coefficient. The largest
  // step goes first, which keeps every later step narrow.
  logic [EXTENDED_DIGITS-1:0][3:0] shifted_digits;
  logic [PRECISION:0][3:0]         window_digits;

  always_comb begin
    shifted_digits = {shift_digits, (PRECISION * 4)'(0)};
    for (int level = 6; level >= 0; level--) begin
      if (shift_window[level]) begin
        shifted_digits = shifted_digits >> (4 << level);
      end
    end
  end

  assign window_digits = shifted_digits[PRECISION:0];

  // sticky beside the shift
  logic [PRODUCT_DIGITS-1:0] digit_nonzero;
  logic [PRODUCT_DIGITS-1:0] digit_discarded;
  logic                      sticky;

  for (genvar i = 0; i < PRODUCT_DIGITS; i++) begin : g_sticky
    assign digit_nonzero[i]   = shift_digits[i] != 4'd0;
    assign digit_discarded[i] = shift_window > 7'(i + PRECISION);
  end

  assign sticky = |(digit_nonzero & digit_discarded);

  // shift register
  logic                  round_valid;
  logic                  round_clk;
  logic [33:0][3:0]      round_coefficient;
  logic [3:0]            round_digit;
  logic                  round_sticky;
  logic                  round_sign;
  logic [2:0]            round_rm;
  logic [13:0]           round_exponent;
  logic                  round_subnormal;
  logic                  round_overflow;
  logic [1:0]            round_cls;
  logic                  round_invalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= shift_valid;
    end
  end

  dfu_icg round_gate (
    .clk         (clk),
    .enable      (shift_valid),
    .test_enable (test_enable),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge round_clk) begin
    round_coefficient <= window_digits[PRECISION:1];
    round_digit       <= window_digits[0];
    round_sticky      <= sticky;
    round_sign        <= shift_sign;
    round_rm          <= shift_rm;
    round_exponent    <= shift_exponent;
    round_subnormal   <= shift_subnormal;
    round_overflow    <= shift_overflow;
    round_cls         <= shift_cls;
    round_invalid     <= shift_invalid;
  end

  // ==========================================================================
  // Round
  // ==========================================================================

  // Increment decision. This cone reads only the round digit, sticky, least
  // significant digit, sign and rounding code registers, and keep holds its
  // output net by name so that a rounding-code change stays inside it.
  // Codes 5, 6 and 7 round to nearest even.
  logic            round_lsd_odd;
  (* keep *) logic round_increment;

  assign round_lsd_odd = round_coefficient[0][0];

  always_comb begin
    case (round_rm)
      RM_HALF_AWAY:       round_increment = round_digit >= 4'd5;
      RM_TOWARD_ZERO:     round_increment = 1'b0;
      RM_TOWARD_POSITIVE: round_increment = ~round_sign & (round_digit != 4'd0 | round_sticky);
      RM_TOWARD_NEGATIVE: round_increment = round_sign & (round_digit != 4'd0 | round_sticky);
      default:            round_increment = round_digit > 4'd5
                                          | round_digit == 4'd5 & (round_sticky | round_lsd_odd);
    endcase
  end

  // inexact
  logic round_inexact;

  assign round_inexact = round_digit != 4'd0 | round_sticky;

  // nines prefix
  logic [6:0][PRECISION:0] nines_below;

  assign nines_below[0][0] = 1'b1;

  for (genvar i = 1; i <= PRECISION; i++) begin : g_nines
    assign nines_below[0][i] = round_coefficient[i-1] == 4'd9;
  end

  for (genvar level = 1; level < 7; level++) begin : g_nines_level
    localparam int SPAN = 1 << (level - 1);

    for (genvar i = 0; i <= PRECISION; i++) begin : g_nines_digit
      if (i >= SPAN) begin : g_merge
        assign nines_below[level][i] = nines_below[level-1][i] & nines_below[level-1][i-SPAN];
      end else begin : g_pass
        assign nines_below[level][i] = nines_below[level-1][i];
      end
    end
  end

  // increment
  logic             carry_out;
  logic [33:0][3:0] incremented;

  assign carry_out = round_increment & nines_below[6][PRECISION];

  for (genvar i = 0; i < PRECISION; i++) begin : g_increment
    logic [3:0] digit_plus_one;

    assign digit_plus_one = round_coefficient[i] == 4'd9 ? 4'd0 : round_coefficient[i] + 4'd1;
    assign incremented[i] = round_increment & nines_below[6][i] ? digit_plus_one
                                                                : round_coefficient[i];
  end

  // round register
  logic             finish_valid;
  logic             finish_clk;
  logic [33:0][3:0] finish_coefficient;
  logic             finish_carry;
  logic             finish_inexact;
  logic             finish_sign;
  logic [2:0]       finish_rm;
  logic [13:0]      finish_exponent;
  logic             finish_subnormal;
  logic             finish_overflow;
  logic [1:0]       finish_cls;
  logic             finish_invalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_valid <= 1'b0;
    end else begin
      finish_valid <= round_valid;
    end
  end

  dfu_icg finish_gate (
    .clk         (clk),
    .enable      (round_valid),
    .test_enable (test_enable),
    .gated_clk   (finish_clk)
  );

  always_ff @(posedge finish_clk) begin
    finish_coefficient <= incremented;
    finish_carry       <= carry_out;
    finish_inexact     <= round_inexact;
    finish_sign        <= round_sign;
    finish_rm          <= round_rm;
    finish_exponent    <= round_exponent;
    finish_subnormal   <= round_subnormal;
    finish_overflow    <= round_overflow;
    finish_cls         <= round_cls;
    finish_invalid     <= round_invalid;
  end

  // ==========================================================================
  // Finish
  // ==========================================================================

  logic             finite;
  logic             overflow;
  logic             overflow_to_largest;
  logic             underflow;
  logic             inexact;
  logic [33:0][3:0] result_coefficient;
  logic [13:0]      result_exponent;
  logic [1:0]       result_cls;

  assign finite   = finish_cls == CLS_FINITE;
  assign overflow = finish_overflow
                  | finish_carry & (finish_exponent == 14'(EXPONENT_TOP));

  // overflow direction
  assign overflow_to_largest = finish_rm == RM_TOWARD_ZERO
                             | finish_rm == RM_TOWARD_POSITIVE & finish_sign
                             | finish_rm == RM_TOWARD_NEGATIVE & ~finish_sign;

  assign underflow = finish_subnormal & finish_inexact;
  assign inexact   = finite & (finish_inexact | overflow);

  // coefficient, exponent and class
  always_comb begin
    result_coefficient = finish_coefficient;
    result_exponent    = finish_exponent + 14'(finish_carry);
    result_cls         = finish_cls;

    // all nines rounded up leaves zeros below the new leading one
    if (finish_carry) begin
      result_coefficient[PRECISION-1] = 4'd1;
    end

    if (overflow) begin
      result_exponent = 14'(EXPONENT_TOP);
      if (overflow_to_largest) begin
        result_coefficient = {PRECISION{4'd9}};
      end else begin
        result_cls = CLS_INFINITY;
      end
    end
  end

  // output register
  logic output_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= finish_valid;
    end
  end

  dfu_icg output_gate (
    .clk         (clk),
    .enable      (finish_valid),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    coeff    <= result_coefficient;
    exponent <= result_exponent;
    sign_out <= finish_sign;
    cls_out  <= result_cls;
    flags    <= {finish_invalid, overflow, underflow, inexact};
  end

endmodule
