// ============================================================================
// dfu_array.sv  Radix-1000 multiplier array with carry-save columns
// ============================================================================

module dfu_array #(
    parameter int MUL_GROUPS = 2
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_enable,
    input  logic              start,

    input  logic [11:0][9:0]  a_groups,
    input  logic [13:0]       a_exponent,
    input  logic              a_sign,
    input  logic              a_is_zero,
    input  logic              a_is_inf,
    input  logic              a_is_nan,
    input  logic              a_is_snan,

    input  logic [11:0][9:0]  b_groups,
    input  logic [13:0]       b_exponent,
    input  logic              b_sign,
    input  logic              b_is_zero,
    input  logic              b_is_inf,
    input  logic              b_is_nan,
    input  logic              b_is_snan,

    output logic [22:0][23:0] col_sum,
    output logic [22:0][23:0] col_carry,
    output logic              sign,
    output logic [14:0]       exp_sum,
    output logic [1:0]        cls,
    output logic              invalid
);

  // A pass adds its products into a window of 11 + MUL_GROUPS columns, and the
  // window moves up by MUL_GROUPS columns every pass. The lowest MUL_GROUPS
  // columns are final once the next pass begins, so they move to retire
  // registers. The accumulate feedback is therefore fixed wiring.
  localparam int PASSES          = 12 / MUL_GROUPS;
  localparam int WINDOW          = 11 + MUL_GROUPS;
  localparam int RETIRED         = 23 - WINDOW;
  localparam int PRODUCT_VECTORS = 2 * MUL_GROUPS;

  if (MUL_GROUPS < 2 || MUL_GROUPS > 4) begin : illegal_groups
    $error("dfu_array: MUL_GROUPS must be 2, 3 or 4");
  end

  // ==========================================================================
  // Carry-save helpers
  // ==========================================================================

  function automatic logic [1:0][23:0] carry_save(input logic [23:0] first,
                                                  input logic [23:0] second,
                                                  input logic [23:0] third);
    logic [23:0] majority;

    majority = (first & second) | (first & third) | (second & third);

    return {majority << 1, first ^ second ^ third};
  endfunction

  // Unsigned radix-4 product. Each multiplier digit selects 0, X, 2X or 3X,
  // with 3X formed once per multiplicand group, and the five rows are
  // reduced 5-4-3-2. Every row is non-negative, so sum plus carry is the
  // exact product and both vectors stay below 2^20.
  function automatic logic [1:0][19:0] group_product(input logic [9:0]  multiplicand,
                                                     input logic [11:0] triple,
                                                     input logic [9:0]  multiplier);
    logic [4:0][23:0] rows;
    logic [1:0]       digit;
    logic [11:0]      multiple;
    logic [1:0][23:0] level1;
    logic [1:0][23:0] level2;
    logic [1:0][23:0] level3;

    for (int row = 0; row < 5; row++) begin
      digit    = multiplier[2 * row +: 2];
      multiple = ({12{digit == 2'd1}} & 12'(multiplicand))
               | ({12{digit == 2'd2}} & {1'b0, multiplicand, 1'b0})
               | ({12{digit == 2'd3}} & triple);
      rows[row] = 24'(multiple) << (2 * row);
    end

    level1 = carry_save(rows[0], rows[1], rows[2]);

    level2 = carry_save(level1[0], level1[1], rows[3]);

    level3 = carry_save(level2[0], level2[1], rows[4]);

    return {level3[1][19:0], level3[0][19:0]};
  endfunction

  // Column vectors after each 3:2 level
  function automatic int vectors_after(input int levels);
    int count;

    count = PRODUCT_VECTORS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end

    return count;
  endfunction

  function automatic int reduce_levels();
    int levels;

    levels = 0;
    while (vectors_after(levels) > 2) begin
      levels++;
    end

    return levels;
  endfunction

  localparam int REDUCE_LEVELS = reduce_levels();

  // ==========================================================================
  // Pass control
  // ==========================================================================

  logic [PASSES-1:1] product_pass;
  logic              select_first;
  logic              accumulate_first;
  logic [PASSES-1:1] accumulate_pass;
  logic              product_enable;
  logic              window_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_pass     <= '0;
      select_first     <= 1'b1;
      accumulate_first <= 1'b0;
      accumulate_pass  <= '0;
    end else begin
      product_pass     <= {product_pass[PASSES-2:1], start};
      select_first     <= ~(start | (|product_pass[PASSES-2:1]));
      accumulate_first <= start;
      accumulate_pass  <= product_pass;
    end
  end

  assign product_enable = start | (|product_pass);
  assign window_enable  = accumulate_first | (|accumulate_pass);

  // ==========================================================================
  // Operand select
  // ==========================================================================

  // For a NaN result the other operand becomes the coefficient 1, so the
  // columns carry the payload of the NaN that propagates.
  logic                       a_propagates;
  logic                       b_propagates;
  logic [11:0][9:0]           multiplicand;
  logic [MUL_GROUPS-1:0][9:0] multiplier;

  assign a_propagates = a_is_snan | (a_is_nan & ~b_is_snan);
  assign b_propagates = b_is_nan & ~a_propagates;

  assign multiplicand = b_propagates ? 120'd1 : a_groups;

  // Pass 0 takes its multiplier groups straight from the unpack registers,
  // later passes from a register loaded one pass ahead. This keeps a 2:1
  // select in the product path at every MUL_GROUPS.
  logic [PASSES-2:0]                      load_select;
  logic [PASSES-2:0][MUL_GROUPS-1:0][9:0] pass_groups;
  logic [MUL_GROUPS-1:0][9:0]             following_groups;
  logic [MUL_GROUPS-1:0][9:0]             later_groups;
  logic [MUL_GROUPS-1:0][9:0]             first_groups;

  assign load_select = {product_pass[PASSES-2:1], select_first};
  assign pass_groups = b_groups[11:MUL_GROUPS];

  always_comb begin
    following_groups = '0;
    for (int pass = 0; pass < PASSES - 1; pass++) begin
      following_groups |= {(10 * MUL_GROUPS){load_select[pass]}} & pass_groups[pass];
    end
  end

  always_ff @(posedge clk) begin
    if (product_enable) begin
      later_groups <= a_propagates ? '0 : following_groups;
    end
  end

  assign first_groups = a_propagates ? (10 * MUL_GROUPS)'(1) : b_groups[MUL_GROUPS-1:0];
  assign multiplier   = select_first ? first_groups : later_groups;

  // ==========================================================================
  // Product stage
  // ==========================================================================

  logic [11:0][MUL_GROUPS-1:0][19:0] product_sum;
  logic [11:0][MUL_GROUPS-1:0][19:0] product_carry;

  for (genvar group = 0; group < 12; group++) begin : product_row
    logic [11:0] triple;
    logic        row_clk;

    assign triple = {1'b0, multiplicand[group], 1'b0} + 12'(multiplicand[group]);

    dfu_icg row_gate (
      .clk         (clk),
      .enable      (product_enable),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    for (genvar lane = 0; lane < MUL_GROUPS; lane++) begin : product_lane
      logic [1:0][19:0] reduced;

      assign reduced = group_product(multiplicand[group], triple, multiplier[lane]);

      always_ff @(posedge row_clk) begin
        product_sum[group][lane]   <= reduced[0];
        product_carry[group][lane] <= reduced[1];
      end
    end
  end

  // ==========================================================================
  // Accumulate stage
  // ==========================================================================

  // The products of a column are reduced to two vectors first, and the
  // feedback joins in the last two 3:2 levels to keep the loop short. The
  // feedback is cleared on the first pass instead of clearing the registers,
  // because they still hold the previous result in that cycle.
  logic [WINDOW-1:0][23:0] window_sum;
  logic [WINDOW-1:0][23:0] window_carry;
  logic [WINDOW-1:0][23:0] next_sum;
  logic [WINDOW-1:0][23:0] next_carry;

  for (genvar column = 0; column < WINDOW; column++) begin : accumulate
    logic [PRODUCT_VECTORS-1:0][23:0] products;
    logic [1:0][23:0]                 reduced;
    logic [23:0]                      feedback_sum;
    logic [23:0]                      feedback_carry;
    logic [1:0][23:0]                 merged;
    logic [1:0][23:0]                 updated;

    // Products landing in this column
    for (genvar lane = 0; lane < MUL_GROUPS; lane++) begin : gather
      if (column - lane >= 0 && column - lane < 12) begin : present
        assign products[2 * lane]     = 24'(product_sum[column - lane][lane]);
        assign products[2 * lane + 1] = 24'(product_carry[column - lane][lane]);
      end else begin : absent
        assign products[2 * lane]     = '0;
        assign products[2 * lane + 1] = '0;
      end
    end

    // Product reduction
    for (genvar level = 0; level < REDUCE_LEVELS; level++) begin : reduce
      localparam int INPUTS  = vectors_after(level);
      localparam int OUTPUTS = vectors_after(level + 1);
      localparam int ADDERS  = INPUTS / 3;

      logic [INPUTS-1:0][23:0]  source;
      logic [OUTPUTS-1:0][23:0] result;

      if (level == 0) begin : first_level
        assign source = products;
      end else begin : later_level
        assign source = reduce[level - 1].result;
      end

      for (genvar adder = 0; adder < ADDERS; adder++) begin : compress
        assign result[2 * adder +: 2] = carry_save(source[3 * adder],
                                                   source[3 * adder + 1],
                                                   source[3 * adder + 2]);
      end

      for (genvar spare = 3 * ADDERS; spare < INPUTS; spare++) begin : carry_over
        assign result[spare - ADDERS] = source[spare];
      end
    end

    assign reduced = reduce[REDUCE_LEVELS - 1].result;

    // Feedback from the window one pass lower
    if (column + MUL_GROUPS < WINDOW) begin : shifted
      assign feedback_sum   = accumulate_first ? '0 : window_sum[column + MUL_GROUPS];
      assign feedback_carry = accumulate_first ? '0 : window_carry[column + MUL_GROUPS];
    end else begin : top
      assign feedback_sum   = '0;
      assign feedback_carry = '0;
    end

    // Merge with feedback
    assign merged  = carry_save(reduced[0], reduced[1], feedback_sum);
    assign updated = carry_save(merged[0], merged[1], feedback_carry);

    assign next_sum[column]   = updated[0];
    assign next_carry[column] = updated[1];
  end

  // One gate for the whole window keeps both ends of the loop on the same
  // gated clock branch.
  logic window_clk;

  dfu_icg window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_sum   <= next_sum;
    window_carry <= next_carry;
  end

  // ==========================================================================
  // Retired columns
  // ==========================================================================

  logic [RETIRED-1:0][23:0] retired_sum;
  logic [RETIRED-1:0][23:0] retired_carry;

  // One gate per accumulate pass, for the columns that pass retires
  for (genvar pass = 1; pass < PASSES; pass++) begin : retire
    logic                        retire_clk;
    logic [MUL_GROUPS-1:0][23:0] sum;
    logic [MUL_GROUPS-1:0][23:0] carry;

    dfu_icg retire_gate (
      .clk         (clk),
      .enable      (accumulate_pass[pass]),
      .test_enable (test_enable),
      .gated_clk   (retire_clk)
    );

    always_ff @(posedge retire_clk) begin
      sum   <= window_sum[MUL_GROUPS-1:0];
      carry <= window_carry[MUL_GROUPS-1:0];
    end

    assign retired_sum[(pass - 1) * MUL_GROUPS +: MUL_GROUPS]   = sum;
    assign retired_carry[(pass - 1) * MUL_GROUPS +: MUL_GROUPS] = carry;
  end

  assign col_sum   = {window_sum, retired_sum};
  assign col_carry = {window_carry, retired_carry};

  // ==========================================================================
  // Result class
  // ==========================================================================

  logic zero_times_inf;
  logic result_nan;
  logic result_inf;

  assign zero_times_inf = (a_is_zero & b_is_inf) | (a_is_inf & b_is_zero);
  assign result_nan     = a_is_nan | b_is_nan | zero_times_inf;
  assign result_inf     = (a_is_inf | b_is_inf) & ~result_nan;

  // Captured in the last product pass
  always_ff @(posedge clk) begin
    if (product_pass[PASSES-1]) begin
      exp_sum <= 15'(a_exponent) + 15'(b_exponent);
      invalid <= a_is_snan | b_is_snan | zero_times_inf;

      if (a_propagates) begin
        sign <= a_sign;
      end else if (b_propagates) begin
        sign <= b_sign;
      end else begin
        sign <= (a_sign ^ b_sign) & ~result_nan;
      end

      if (result_nan) begin
        cls <= 2'd2;
      end else if (result_inf) begin
        cls <= 2'd1;
      end else begin
        cls <= 2'd0;
      end
    end
  end

endmodule
