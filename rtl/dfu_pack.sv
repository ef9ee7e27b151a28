// ============================================================================
// dfu_pack.sv  Decimal128 repack and write-back transport
// ============================================================================

module dfu_pack (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             valid_in,
  input  logic [33:0][3:0] coeff,
  input  logic [13:0]      exponent,
  input  logic             sign,
  input  logic [1:0]       cls,
  input  logic [3:0]       flags,
  input  logic [3:0]       trap_en,
  output logic [127:0]     res_data,
  output logic [3:0]       res_flags,
  output logic             res_trap,
  output logic [127:0]     wr_data_a,
  output logic [127:0]     wr_data_b
);

  localparam int DECLETS = 11;

  localparam logic [1:0] CLS_FINITE   = 2'd0;
  localparam logic [1:0] CLS_INFINITY = 2'd1;

  localparam logic [4:0] COMBINATION_INFINITY = 5'b11110;
  localparam logic [4:0] COMBINATION_NAN      = 5'b11111;

  // ==========================================================================
  // Repack
  // ==========================================================================

  // Canonical declet of three BCD digits, IEEE 754 densely packed decimal
  function automatic logic [9:0] bcd_to_declet(input logic [11:0] bcd);
    logic a, b, c, d;
    logic e, f, g, h;
    logic i, j, k, m;

    {a, b, c, d} = bcd[11:8];
    {e, f, g, h} = bcd[7:4];
    {i, j, k, m} = bcd[3:0];

    case ({a, e, i})
      3'b000:  return {b, c, d, f, g, h, 1'b0, j, k, m};
      3'b001:  return {b, c, d, f, g, h, 1'b1, 1'b0, 1'b0, m};
      3'b010:  return {b, c, d, j, k, h, 1'b1, 1'b0, 1'b1, m};
      3'b011:  return {b, c, d, 1'b1, 1'b0, h, 1'b1, 1'b1, 1'b1, m};
      3'b100:  return {j, k, d, f, g, h, 1'b1, 1'b1, 1'b0, m};
      3'b101:  return {f, g, d, 1'b0, 1'b1, h, 1'b1, 1'b1, 1'b1, m};
      3'b110:  return {j, k, d, 1'b0, 1'b0, h, 1'b1, 1'b1, 1'b1, m};
      default: return {1'b0, 1'b0, d, 1'b1, 1'b1, h, 1'b1, 1'b1, 1'b1, m};
    endcase
  endfunction

  // trailing significand
  logic [DECLETS-1:0][9:0] declets;

  for (genvar n = 0; n < DECLETS; n++) begin : g_declet
    assign declets[n] = bcd_to_declet({coeff[3*n+2], coeff[3*n+1], coeff[3*n]});
  end

  // combination field
  logic [3:0] leading;
  logic [4:0] finite_combination;
  logic [4:0] combination;

  assign leading            = coeff[33];
  assign finite_combination = leading[3] ? {2'b11, exponent[13:12], leading[0]}
                                         : {exponent[13:12], leading[2:0]};

  always_comb begin
    case (cls)
      CLS_FINITE:   combination = finite_combination;
      CLS_INFINITY: combination = COMBINATION_INFINITY;
      default:      combination = COMBINATION_NAN;
    endcase
  end

  // assemble
  logic         finite;
  logic [127:0] packed_word;

  assign finite      = cls == CLS_FINITE;
  assign packed_word = {sign,
                        combination,
                        finite ? exponent[11:0] : 12'd0,
                        cls == CLS_INFINITY ? 110'd0 : declets};

  // repack register
  logic         transport_valid;
  logic         transport_clk;
  logic [127:0] transport_word;
  logic [3:0]   transport_flags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transport_valid <= 1'b0;
    end else begin
      transport_valid <= valid_in;
    end
  end

  dfu_icg transport_gate (
    .clk         (clk),
    .enable      (valid_in),
    .test_enable (test_enable),
    .gated_clk   (transport_clk)
  );

  always_ff @(posedge transport_clk) begin
    transport_word  <= packed_word;
    transport_flags <= flags;
  end

  // ==========================================================================
  // Transport
  // ==========================================================================

  // Flags and trap are zero outside a result cycle, so both are reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_flags <= 4'd0;
      res_trap  <= 1'b0;
    end else begin
      res_flags <= transport_valid ? transport_flags : 4'd0;
      res_trap  <= transport_valid & |(transport_flags & trap_en);
    end
  end

  // The three word copies are placed apart (north pins and both register
  // file rows), so each has its own gate and each block carries keep to stop
  // synthesis merging them.
  logic result_clk;
  logic write_a_clk;
  logic write_b_clk;

  dfu_icg result_gate (
    .clk         (clk),
    .enable      (transport_valid),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  dfu_icg write_a_gate (
    .clk         (clk),
    .enable      (transport_valid),
    .test_enable (test_enable),
    .gated_clk   (write_a_clk)
  );

  dfu_icg write_b_gate (
    .clk         (clk),
    .enable      (transport_valid),
    .test_enable (test_enable),
    .gated_clk   (write_b_clk)
  );

  (* keep *)
  always_ff @(posedge result_clk) begin
    res_data <= transport_word;
  end

  (* keep *)
  always_ff @(posedge write_a_clk) begin
    wr_data_a <= transport_word;
  end

  (* keep *)
  always_ff @(posedge write_b_clk) begin
    wr_data_b <= transport_word;
  end

endmodule
