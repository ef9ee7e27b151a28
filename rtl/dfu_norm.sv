// ============================================================================
// dfu_norm.sv  Column resolve, BCD conversion and digit count
// ============================================================================

module dfu_norm (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              valid_in,
  input  logic [22:0][23:0] col_sum,
  input  logic [22:0][23:0] col_carry,
  input  logic              sign_in,
  input  logic [14:0]       exp_sum_in,
  input  logic [1:0]        cls_in,
  input  logic              invalid_in,
  output logic              valid_out,
  output logic [67:0][3:0]  digits,
  output logic [6:0]        digit_count,
  output logic              sign_out,
  output logic [14:0]       exp_sum_out,
  output logic [1:0]        cls_out,
  output logic              invalid_out
);

  localparam int GROUPS       = 23;
  localparam int LEVELS       = 5;
  localparam int UPPER_LEVELS = 4;

  // ==========================================================================
  // Tables
  // ==========================================================================

  function automatic logic [11:0] constant_bcd(input int value);
    return {4'(value / 100 % 10), 4'(value / 10 % 10), 4'(value % 10)};
  endfunction

  // Small tables are written as compare loops, not constant arrays, so that
  // synthesis builds logic and does not fold the stage registers into a ROM.

  // three BCD digits of 32 * index mod 1000
  function automatic logic [11:0] upper_bcd(input logic [5:0] index);
    upper_bcd = '0;
    for (int value = 0; value < 64; value++) begin
      if (index == 6'(value)) begin
        upper_bcd = constant_bcd(32 * value % 1000);
      end
    end
  endfunction

  // two BCD digits of index
  function automatic logic [7:0] lower_bcd(input logic [4:0] index);
    lower_bcd = '0;
    for (int value = 0; value < 32; value++) begin
      if (index == 5'(value)) begin
        lower_bcd = 8'(constant_bcd(value));
      end
    end
  endfunction

  // word-level 3:2 compressor, carry in element 1
  function automatic logic [1:0][15:0] compress(input logic [15:0] first,
                                                input logic [15:0] second,
                                                input logic [15:0] third);
    logic [14:0] majority;

    majority = first[14:0] & second[14:0] | first[14:0] & third[14:0] | second[14:0] & third[14:0];
    return {majority, 1'b0, first ^ second ^ third};
  endfunction

  // ==========================================================================
  // Resolve, first cycle
  // ==========================================================================

  // A column total is cut at bits 10 and 20. Because 1024 = 1000 + 24 and
  // 2^20 = 10^6 + 48 * 1000 + 576, the pieces land in groups j, j+1 and j+2
  // with small weights, so every group sum stays below 36,000. Pieces that
  // would land above group 22 are zero for any product below 10^68. The six
  // rows of a group are compressed to a sum and carry pair here.

  logic [GROUPS-1:0][23:0] column_total;
  logic [GROUPS-1:0][9:0]  column_low;
  logic [GROUPS-1:0][9:0]  column_middle;
  logic [GROUPS-1:0][3:0]  column_high;
  logic [GROUPS-1:0][15:0] partial_sum;
  logic [GROUPS-1:0][15:0] partial_carry;

  // The carry out of the low ten bits joins the upper prefix at its last
  // level, so the low add runs beside the upper prefix tree.
  for (genvar j = 0; j < GROUPS; j++) begin : g_column
    logic [10:0]                  low_total;
    logic [13:0]                  upper_propagate;
    logic [UPPER_LEVELS:0][13:0]  upper_generate_prefix;
    logic [UPPER_LEVELS:0][13:0]  upper_propagate_prefix;
    logic [13:0]                  upper_carry;

    assign low_total       = 11'(col_sum[j][9:0]) + 11'(col_carry[j][9:0]);
    assign upper_propagate = col_sum[j][23:10] ^ col_carry[j][23:10];

    assign upper_generate_prefix[0]  = col_sum[j][23:10] & col_carry[j][23:10];
    assign upper_propagate_prefix[0] = upper_propagate;

    for (genvar level = 1; level <= UPPER_LEVELS; level++) begin : g_upper_level
      localparam int SPAN = 1 << (level - 1);

      for (genvar i = 0; i < 14; i++) begin : g_upper_bit
        if (i >= SPAN) begin : g_merge
          assign upper_generate_prefix[level][i]  = upper_generate_prefix[level-1][i]
                                                  | upper_propagate_prefix[level-1][i]
                                                  & upper_generate_prefix[level-1][i-SPAN];
          assign upper_propagate_prefix[level][i] = upper_propagate_prefix[level-1][i]
                                                  & upper_propagate_prefix[level-1][i-SPAN];
        end else begin : g_pass
          assign upper_generate_prefix[level][i]  = upper_generate_prefix[level-1][i];
          assign upper_propagate_prefix[level][i] = upper_propagate_prefix[level-1][i];
        end
      end
    end

    assign upper_carry = {upper_generate_prefix[UPPER_LEVELS][12:0]
                          | upper_propagate_prefix[UPPER_LEVELS][12:0] & {13{low_total[10]}},
                          low_total[10]};

    assign column_total[j]  = {upper_propagate ^ upper_carry, low_total[9:0]};
    assign column_low[j]    = column_total[j][9:0];
    assign column_middle[j] = column_total[j][19:10];
    assign column_high[j]   = column_total[j][23:20];
  end

  for (genvar j = 0; j < GROUPS; j++) begin : g_group_rows
    logic [15:0]      lower_middle;
    logic [3:0]       lower_high;
    logic [3:0]       lowest_high;
    logic [5:0][15:0] row;
    logic [1:0][15:0] first_a;
    logic [1:0][15:0] first_b;
    logic [1:0][15:0] second;
    logic [1:0][15:0] third;

    if (j >= 1) begin : g_lower
      assign lower_middle = 16'(column_middle[j-1]);
      assign lower_high   = column_high[j-1];
    end else begin : g_no_lower
      assign lower_middle = '0;
      assign lower_high   = '0;
    end

    if (j >= 2) begin : g_lowest
      assign lowest_high = column_high[j-2];
    end else begin : g_no_lowest
      assign lowest_high = '0;
    end

    // 576 = 9 * 64 and 48 = 3 * 16
    assign row[0] = 16'(column_low[j]);
    assign row[1] = 16'(column_middle[j]) << 3;
    assign row[2] = 16'(column_middle[j]) << 4;
    assign row[3] = lower_middle;
    assign row[4] = {2'b00, 8'(column_high[j] * 4'd9), 2'b00, lowest_high};
    assign row[5] = 16'(6'(lower_high * 4'd3)) << 4;

    // 6 rows to 2
    assign first_a = compress(row[0], row[1], row[2]);
    assign first_b = compress(row[3], row[4], row[5]);
    assign second  = compress(first_a[0], first_a[1], first_b[0]);
    assign third   = compress(second[0], second[1], first_b[1]);

    assign partial_sum[j]   = third[0];
    assign partial_carry[j] = third[1];
  end

  // first resolve register
  logic                    resolve_valid;
  logic                    resolve_clk;
  logic [GROUPS-1:0][15:0] partial_sum_q;
  logic [GROUPS-1:0][15:0] partial_carry_q;
  logic                    resolve_sign;
  logic [14:0]             resolve_exp_sum;
  logic [1:0]              resolve_cls;
  logic                    resolve_invalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_valid <= 1'b0;
    end else begin
      resolve_valid <= valid_in;
    end
  end

  dfu_icg resolve_gate (
    .clk         (clk),
    .enable      (valid_in),
    .test_enable (test_enable),
    .gated_clk   (resolve_clk)
  );

  always_ff @(posedge resolve_clk) begin
    partial_sum_q   <= partial_sum;
    partial_carry_q <= partial_carry;
    resolve_sign    <= sign_in;
    resolve_exp_sum <= exp_sum_in;
    resolve_cls     <= cls_in;
    resolve_invalid <= invalid_in;
  end

  // ==========================================================================
  // Resolve, second cycle
  // ==========================================================================

  // The group sum is cut once more at bit 10, which leaves a value below
  // 1,900 per group and a carry of at most one between groups. The two
  // halves are added apart, and the carry out of the low half enters the
  // group value as 24 in its own group and 1 in the next.

  logic [GROUPS-1:0][9:0]  low_half;
  logic [GROUPS-1:0]       low_half_carry;
  logic [GROUPS-1:0][5:0]  high_half;
  logic [GROUPS-1:0][10:0] group_value;

  for (genvar j = 0; j < GROUPS; j++) begin : g_halves
    logic [10:0] low_total;

    assign low_total         = 11'(partial_sum_q[j][9:0]) + 11'(partial_carry_q[j][9:0]);
    assign low_half[j]       = low_total[9:0];
    assign low_half_carry[j] = low_total[10];
    assign high_half[j]      = partial_sum_q[j][15:10] + partial_carry_q[j][15:10];
  end

  for (genvar j = 0; j < GROUPS; j++) begin : g_group_value
    logic [10:0] lower_half;
    logic        lower_carry;

    if (j >= 1) begin : g_lower
      assign lower_half  = 11'(high_half[j-1]);
      assign lower_carry = low_half_carry[j-1];
    end else begin : g_no_lower
      assign lower_half  = '0;
      assign lower_carry = 1'b0;
    end

    assign group_value[j] = 11'(low_half[j])
                          + 11'(high_half[j]) * 11'd24
                          + (low_half_carry[j] ? 11'd24 : 11'd0)
                          + lower_half
                          + 11'(lower_carry);
  end

  // second resolve register
  logic                    convert_valid;
  logic                    convert_clk;
  logic [GROUPS-1:0][10:0] group_value_q;
  logic                    convert_sign;
  logic [14:0]             convert_exp_sum;
  logic [1:0]              convert_cls;
  logic                    convert_invalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      convert_valid <= 1'b0;
    end else begin
      convert_valid <= resolve_valid;
    end
  end

  dfu_icg convert_gate (
    .clk         (clk),
    .enable      (resolve_valid),
    .test_enable (test_enable),
    .gated_clk   (convert_clk)
  );

  always_ff @(posedge convert_clk) begin
    group_value_q   <= group_value;
    convert_sign    <= resolve_sign;
    convert_exp_sum <= resolve_exp_sum;
    convert_cls     <= resolve_cls;
    convert_invalid <= resolve_invalid;
  end

  // ==========================================================================
  // Group carries and BCD conversion
  // ==========================================================================

  // group carry prefix
  logic [LEVELS:0][GROUPS-1:0]   prefix_generate;
  logic [LEVELS-1:0][GROUPS-1:0] prefix_propagate;
  logic [GROUPS-1:0]             group_carry;

  for (genvar j = 0; j < GROUPS; j++) begin : g_carry_terms
    assign prefix_generate[0][j]  = group_value_q[j] >= 11'd1000;
    assign prefix_propagate[0][j] = group_value_q[j] == 11'd999;
  end

  for (genvar level = 1; level <= LEVELS; level++) begin : g_prefix_level
    localparam int SPAN = 1 << (level - 1);

    for (genvar j = 0; j < GROUPS; j++) begin : g_prefix_group
      if (j >= SPAN) begin : g_merge
        assign prefix_generate[level][j] = prefix_generate[level-1][j]
                                         | prefix_propagate[level-1][j] & prefix_generate[level-1][j-SPAN];
      end else begin : g_pass
        assign prefix_generate[level][j] = prefix_generate[level-1][j];
      end

      if (level < LEVELS && j >= SPAN) begin : g_merge_propagate
        assign prefix_propagate[level][j] = prefix_propagate[level-1][j]
                                          & prefix_propagate[level-1][j-SPAN];
      end else if (level < LEVELS) begin : g_pass_propagate
        assign prefix_propagate[level][j] = prefix_propagate[level-1][j];
      end
    end
  end

  assign group_carry = {prefix_generate[LEVELS][GROUPS-2:0], 1'b0};

  // BCD of the group value mod 1000, then plus the group carry. The top
  // group is below 100, so its hundreds digit is left unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3*GROUPS-1:0][3:0] converted;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar j = 0; j < GROUPS; j++) begin : g_convert
    logic [11:0] upper;
    logic [7:0]  lower;
    logic [4:0]  units_sum;
    logic [4:0]  tens_sum;
    logic        units_carry;
    logic        tens_carry;
    logic [3:0]  units;
    logic [3:0]  tens;
    logic [3:0]  hundreds;
    logic [3:0]  units_next;
    logic [3:0]  tens_next;
    logic [3:0]  hundreds_next;

    assign upper = upper_bcd(group_value_q[j][10:5]);
    assign lower = lower_bcd(group_value_q[j][4:0]);

    assign units_sum   = 5'(upper[3:0]) + 5'(lower[3:0]);
    assign units_carry = units_sum >= 5'd10;
    assign units       = 4'(units_carry ? units_sum - 5'd10 : units_sum);

    assign tens_sum   = 5'(upper[7:4]) + 5'(lower[7:4]) + 5'(units_carry);
    assign tens_carry = tens_sum >= 5'd10;
    assign tens       = 4'(tens_carry ? tens_sum - 5'd10 : tens_sum);

    // thousands dropped
    assign hundreds = upper[11:8] + 4'(tens_carry) == 4'd10 ? 4'd0 : upper[11:8] + 4'(tens_carry);

    // decimal increment, 999 wraps to 000
    assign units_next    = units == 4'd9 ? 4'd0 : units + 4'd1;
    assign tens_next     = units != 4'd9 ? tens : tens == 4'd9 ? 4'd0 : tens + 4'd1;
    assign hundreds_next = units != 4'd9 || tens != 4'd9 ? hundreds
                         : hundreds == 4'd9 ? 4'd0 : hundreds + 4'd1;

    assign converted[3*j]   = group_carry[j] ? units_next : units;
    assign converted[3*j+1] = group_carry[j] ? tens_next : tens;
    assign converted[3*j+2] = group_carry[j] ? hundreds_next : hundreds;
  end

  // ==========================================================================
  // Digit count
  // ==========================================================================

  // Taken from the binary group value and carry, beside the conversion.
  logic [GROUPS-1:0] group_nonzero;
  logic [GROUPS-1:0] group_tens;
  logic [GROUPS-1:0] group_hundreds;

  for (genvar j = 0; j < GROUPS; j++) begin : g_group_size
    logic [10:0] value;
    logic        wraps;
    logic        residue_nonzero;
    logic        residue_tens;
    logic        residue_hundreds;
    logic        residue_nine;
    logic        residue_ninety_nine;

    assign value = group_value_q[j];
    assign wraps = value == 11'd999 || value == 11'd1999;

    assign residue_nonzero     = value != 11'd0 && value != 11'd1000;
    assign residue_tens        = value >= 11'd10 && value < 11'd1000 || value >= 11'd1010;
    assign residue_hundreds    = value >= 11'd100 && value < 11'd1000 || value >= 11'd1100;
    assign residue_nine        = value == 11'd9 || value == 11'd1009;
    assign residue_ninety_nine = value == 11'd99 || value == 11'd1099;

    assign group_nonzero[j]  = group_carry[j] ? ~wraps : residue_nonzero;
    assign group_tens[j]     = group_carry[j] ? ~wraps & (residue_tens | residue_nine) : residue_tens;
    assign group_hundreds[j] = group_carry[j] ? ~wraps & (residue_hundreds | residue_ninety_nine)
                                              : residue_hundreds;
  end

  // leading group, one hot
  logic [GROUPS-1:0] leading_group;

  for (genvar j = 0; j < GROUPS; j++) begin : g_leading
    if (j < GROUPS - 1) begin : g_below_top
      assign leading_group[j] = group_nonzero[j] & ~|group_nonzero[GROUPS-1:j+1];
    end else begin : g_top
      assign leading_group[j] = group_nonzero[j];
    end
  end

  logic [6:0] count;

  always_comb begin
    count = '0;
    for (int j = 0; j < GROUPS; j++) begin
      logic [6:0] group_count;

      if (group_hundreds[j]) begin
        group_count = 7'(3 * j + 3);
      end else if (group_tens[j]) begin
        group_count = 7'(3 * j + 2);
      end else begin
        group_count = 7'(3 * j + 1);
      end

      count = count | ({7{leading_group[j]}} & group_count);
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic output_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= convert_valid;
    end
  end

  dfu_icg output_gate (
    .clk         (clk),
    .enable      (convert_valid),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    digits      <= converted[67:0];
    digit_count <= count;
    sign_out    <= convert_sign;
    exp_sum_out <= convert_exp_sum;
    cls_out     <= convert_cls;
    invalid_out <= convert_invalid;
  end

endmodule
