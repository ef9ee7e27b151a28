// ============================================================================
// dfu_unpack.sv  Decimal128 operand decode to binary groups
// ============================================================================

module dfu_unpack (
    input  logic             clk,
    input  logic             test_enable,
    input  logic             enable,
    input  logic [127:0]     operand,
    output logic [11:0][9:0] groups,
    output logic [13:0]      exponent,
    output logic             sign,
    output logic             is_zero,
    output logic             is_inf,
    output logic             is_nan,
    output logic             is_snan
);

  // ==========================================================================
  // Declet to binary
  // ==========================================================================

  // Bits p..y follow the IEEE 754 declet table. In the row vwxst = 11111 the
  // bits p and q are ignored, which is how the 24 redundant declets decode.
  function automatic logic [9:0] declet_value(input logic [9:0] declet);
    logic       p, q, r, s, t, u, v, w, x, y;
    logic [3:0] hundreds;
    logic [3:0] tens;
    logic [3:0] units;

    {p, q, r, s, t, u, v, w, x, y} = declet;

    hundreds = {1'b0, p, q, r};
    tens     = {1'b0, s, t, u};
    units    = {1'b0, w, x, y};

    if (v) begin
      casez ({w, x, s, t})
        4'b00??: begin
          units    = {3'b100, y};
        end
        4'b01??: begin
          tens     = {3'b100, u};
          units    = {1'b0, s, t, y};
        end
        4'b10??: begin
          hundreds = {3'b100, r};
          units    = {1'b0, p, q, y};
        end
        4'b1100: begin
          hundreds = {3'b100, r};
          tens     = {3'b100, u};
          units    = {1'b0, p, q, y};
        end
        4'b1101: begin
          hundreds = {3'b100, r};
          tens     = {1'b0, p, q, u};
          units    = {3'b100, y};
        end
        4'b1110: begin
          tens     = {3'b100, u};
          units    = {3'b100, y};
        end
        default: begin
          hundreds = {3'b100, r};
          tens     = {3'b100, u};
          units    = {3'b100, y};
        end
      endcase
    end

    return 10'(hundreds) * 10'd100 + 10'(tens) * 10'd10 + 10'(units);
  endfunction

  // ==========================================================================
  // Combination field
  // ==========================================================================

  logic [4:0]  combination;
  logic        large_digit;
  logic [1:0]  exponent_high;
  logic [3:0]  leading_digit;
  logic        special;
  logic        infinity;
  logic        not_a_number;
  logic        coefficient_zero;

  assign combination   = operand[126:122];
  assign large_digit   = combination[4:3] == 2'b11;
  assign exponent_high = large_digit ? combination[2:1] : combination[4:3];
  assign leading_digit = large_digit ? {3'b100, combination[0]} : {1'b0, combination[2:0]};

  assign special          = combination[4:1] == 4'b1111;
  assign infinity         = special & ~combination[0];
  assign not_a_number     = special & combination[0];
  assign coefficient_zero = leading_digit == 4'd0 && operand[109:0] == '0;

  // ==========================================================================
  // Output registers
  // ==========================================================================

  logic output_clk;

  dfu_icg output_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  // A NaN keeps its payload declets, and its leading group is cleared so that
  // the coefficient is exactly the payload.
  always_ff @(posedge output_clk) begin
    for (int index = 0; index < 11; index++) begin
      groups[index] <= declet_value(operand[10 * index +: 10]);
    end
    groups[11] <= not_a_number ? 10'd0 : 10'(leading_digit);
    exponent   <= {exponent_high, operand[121:110]};
    sign       <= operand[127];
    is_zero    <= coefficient_zero;
    is_inf     <= infinity;
    is_nan     <= not_a_number;
    is_snan    <= not_a_number & operand[121];
  end

endmodule
