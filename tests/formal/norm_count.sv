// ============================================================================
// norm_count.sv  Digit count of the normalizer against its mutant
// ============================================================================

module norm_count (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              valid_in,
  input  logic [22:0][23:0] col_sum,
  input  logic [22:0][23:0] col_carry,
  input  logic              sign_in,
  input  logic [14:0]       exp_sum_in,
  input  logic [1:0]        cls_in,
  input  logic              invalid_in
);

  localparam int GROUPS = 23;

  logic             valid_out   [2];
  logic [67:0][3:0] digits      [2];
  logic [6:0]       digit_count [2];
  logic             sign_out    [2];
  logic [14:0]      exp_sum_out [2];
  logic [1:0]       cls_out     [2];
  logic             invalid_out [2];

  dfu_norm original (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .valid_in    (valid_in),
    .col_sum     (col_sum),
    .col_carry   (col_carry),
    .sign_in     (sign_in),
    .exp_sum_in  (exp_sum_in),
    .cls_in      (cls_in),
    .invalid_in  (invalid_in),
    .valid_out   (valid_out[0]),
    .digits      (digits[0]),
    .digit_count (digit_count[0]),
    .sign_out    (sign_out[0]),
    .exp_sum_out (exp_sum_out[0]),
    .cls_out     (cls_out[0]),
    .invalid_out (invalid_out[0])
  );

  dfu_norm_mutant mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .valid_in    (valid_in),
    .col_sum     (col_sum),
    .col_carry   (col_carry),
    .sign_in     (sign_in),
    .exp_sum_in  (exp_sum_in),
    .cls_in      (cls_in),
    .invalid_in  (invalid_in),
    .valid_out   (valid_out[1]),
    .digits      (digits[1]),
    .digit_count (digit_count[1]),
    .sign_out    (sign_out[1]),
    .exp_sum_out (exp_sum_out[1]),
    .cls_out     (cls_out[1]),
    .invalid_out (invalid_out[1])
  );

  // ==========================================================================
  // Lemma
  // ==========================================================================

  // The group values held for conversion are free and alike in both copies.
  // A product of two coefficients of at most 34 digits is below 10^68, so the
  // top group's value before carries is below 100 and no carry passes
  // through it. Under that condition alone the two digit counts must agree.
  always_comb begin
    assume (original.group_value_q == mutant.group_value_q);
    assume (original.group_value_q[GROUPS-1] < 11'd100);
    assert (original.count == mutant.count);
  end

endmodule
