// ============================================================================
// dfu.sv  Decimal128 multiply unit with operand register file
// ============================================================================

module dfu #(
  parameter int MUL_GROUPS = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // Issue, west
  input  logic         iss_valid,
  output logic         iss_ready,
  input  logic         iss_op,
  input  logic [2:0]   iss_rm,
  input  logic [7:0]   iss_dst,
  input  logic [7:0]   iss_src_a,
  input  logic [7:0]   iss_src_b,
  input  logic         iss_src_a_ready,
  input  logic         iss_src_b_ready,
  input  logic [5:0]   iss_store_id,

  // Wakeup and grant, west
  input  logic         wk_valid,
  input  logic [7:0]   wk_tag,
  output logic         gnt_valid,
  output logic         gnt_op,
  output logic [7:0]   gnt_dst,

  // Load return, north
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [7:0]   ld_tag,
  input  logic [127:0] ld_data,

  // Result and store data, north
  output logic         res_valid,
  output logic [7:0]   res_tag,
  output logic [127:0] res_data,
  output logic [3:0]   res_flags,
  output logic         res_trap,
  output logic         st_valid,
  output logic [5:0]   st_id,
  output logic [127:0] st_data,

  // AHB-Lite, south
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic         hwrite,
  input  logic         hready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  haddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]   htrans,
  input  logic [2:0]   hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  hwdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // Scan, east
  input  logic         scan_en,
  input  logic         scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  localparam int PASSES  = 12 / MUL_GROUPS;
  localparam int LATENCY = 13 + PASSES;

  // Stage numbers count cycles from the grant
  localparam int NORM_STAGE  = 4 + PASSES;
  localparam int ROUND_STAGE = 7 + PASSES;

  // --------------------------------------------------------------------------
  // Test controls
  // --------------------------------------------------------------------------

  // Chains are stitched by the flow after placement, so scan_in is left
  // open here and scan_out is tied low
  logic test_enable;

  assign test_enable = scan_en | scan_mode;
  assign scan_out    = '0;

  // --------------------------------------------------------------------------
  // Issue queue
  // --------------------------------------------------------------------------

  logic [2:0] mode_rm;
  logic       mode_override;
  logic [3:0] trap_enable;
  logic [5:0] read_row_a;
  logic [3:0] read_bank_a;
  logic [5:0] read_row_b;
  logic [3:0] read_bank_b;
  logic [2:0] gnt_rm;
  logic [5:0] gnt_store_id;

  dfu_iq #(
    .MUL_GROUPS (MUL_GROUPS)
  ) queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .iss_valid       (iss_valid),
    .iss_ready       (iss_ready),
    .iss_op          (iss_op),
    .iss_rm          (iss_rm),
    .iss_dst         (iss_dst),
    .iss_src_a       (iss_src_a),
    .iss_src_b       (iss_src_b),
    .iss_src_a_ready (iss_src_a_ready),
    .iss_src_b_ready (iss_src_b_ready),
    .iss_store_id    (iss_store_id),
    .wk_valid        (wk_valid),
    .wk_tag          (wk_tag),
    .mode_rm         (mode_rm),
    .mode_override   (mode_override),
    .read_row_a      (read_row_a),
    .read_bank_a     (read_bank_a),
    .read_row_b      (read_row_b),
    .read_bank_b     (read_bank_b),
    .gnt_valid       (gnt_valid),
    .gnt_op          (gnt_op),
    .gnt_dst         (gnt_dst),
    .gnt_rm          (gnt_rm),
    .gnt_store_id    (gnt_store_id)
  );

  // --------------------------------------------------------------------------
  // Grant pipeline
  // --------------------------------------------------------------------------

  // Stage k holds a multiply granted k cycles ago, stage 1 being the grant
  // registers. Tag and rounding code shift without an enable, and only the
  // valid bits are reset.
  logic                        multiply_granted;
  logic [LATENCY-1:2]          stage_valid;
  logic [LATENCY-1:2][7:0]     stage_tag;
  logic [ROUND_STAGE:2][2:0]   stage_rm;
  logic                        result_next;

  assign multiply_granted = gnt_valid & ~gnt_op;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LATENCY-2:2], multiply_granted};
    end
  end

  always_ff @(posedge clk) begin
    stage_tag <= {stage_tag[LATENCY-2:2], gnt_dst};
    stage_rm  <= {stage_rm[ROUND_STAGE-1:2], gnt_rm};
  end

  // Result port registers, tag zero without a result
  assign result_next = rst_n & stage_valid[LATENCY-1];

  always_ff @(posedge clk) begin
    res_valid <= result_next;
    res_tag   <= {8{result_next}} & stage_tag[LATENCY-1];
  end

  // --------------------------------------------------------------------------
  // Store data port
  // --------------------------------------------------------------------------

  // gnt_op is zero in every cycle without a grant
  logic store_next;

  assign store_next = rst_n & gnt_op;

  always_ff @(posedge clk) begin
    st_valid <= store_next;
    st_id    <= {6{store_next}} & gnt_store_id;
  end

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  logic [127:0] operand_a;
  logic [127:0] operand_b;
  logic [127:0] wr_data_a;
  logic [127:0] wr_data_b;

  dfu_rf register_file (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .test_enable   (test_enable),
    .read_row_a    (read_row_a),
    .read_bank_a   (read_bank_a),
    .read_row_b    (read_row_b),
    .read_bank_b   (read_bank_b),
    .load_operands (multiply_granted),
    .load_store    (gnt_op),
    .operand_a     (operand_a),
    .operand_b     (operand_b),
    .store_data    (st_data),
    .result_write  (res_valid),
    .result_tag    (res_tag),
    .result_data_a (wr_data_a),
    .result_data_b (wr_data_b),
    .result_due    (stage_valid[LATENCY-2]),
    .ld_valid      (ld_valid),
    .ld_ready      (ld_ready),
    .ld_tag        (ld_tag),
    .ld_data       (ld_data)
  );

  // --------------------------------------------------------------------------
  // Unpack
  // --------------------------------------------------------------------------

  logic [11:0][9:0] a_groups;
  logic [13:0]      a_exponent;
  logic             a_sign;
  logic             a_is_zero;
  logic             a_is_inf;
  logic             a_is_nan;
  logic             a_is_snan;
  logic [11:0][9:0] b_groups;
  logic [13:0]      b_exponent;
  logic             b_sign;
  logic             b_is_zero;
  logic             b_is_inf;
  logic             b_is_nan;
  logic             b_is_snan;

  dfu_unpack unpack_a (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (stage_valid[2]),
    .operand     (operand_a),
    .groups      (a_groups),
    .exponent    (a_exponent),
    .sign        (a_sign),
    .is_zero     (a_is_zero),
    .is_inf      (a_is_inf),
    .is_nan      (a_is_nan),
    .is_snan     (a_is_snan)
  );

  dfu_unpack unpack_b (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (stage_valid[2]),
    .operand     (operand_b),
    .groups      (b_groups),
    .exponent    (b_exponent),
    .sign        (b_sign),
    .is_zero     (b_is_zero),
    .is_inf      (b_is_inf),
    .is_nan      (b_is_nan),
    .is_snan     (b_is_snan)
  );

  // --------------------------------------------------------------------------
  // Multiplier array
  // --------------------------------------------------------------------------

  logic [22:0][23:0] col_sum;
  logic [22:0][23:0] col_carry;
  logic              array_sign;
  logic [14:0]       array_exp_sum;
  logic [1:0]        array_cls;
  logic              array_invalid;

  dfu_array #(
    .MUL_GROUPS (MUL_GROUPS)
  ) array (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .start       (stage_valid[3]),
    .a_groups    (a_groups),
    .a_exponent  (a_exponent),
    .a_sign      (a_sign),
    .a_is_zero   (a_is_zero),
    .a_is_inf    (a_is_inf),
    .a_is_nan    (a_is_nan),
    .a_is_snan   (a_is_snan),
    .b_groups    (b_groups),
    .b_exponent  (b_exponent),
    .b_sign      (b_sign),
    .b_is_zero   (b_is_zero),
    .b_is_inf    (b_is_inf),
    .b_is_nan    (b_is_nan),
    .b_is_snan   (b_is_snan),
    .col_sum     (col_sum),
    .col_carry   (col_carry),
    .sign        (array_sign),
    .exp_sum     (array_exp_sum),
    .cls         (array_cls),
    .invalid     (array_invalid)
  );

  // --------------------------------------------------------------------------
  // Normalize
  // --------------------------------------------------------------------------

  logic              norm_valid;
  logic [67:0][3:0]  norm_digits;
  logic [6:0]        norm_digit_count;
  logic              norm_sign;
  logic [14:0]       norm_exp_sum;
  logic [1:0]        norm_cls;
  logic              norm_invalid;

  dfu_norm normalize (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .valid_in    (stage_valid[NORM_STAGE]),
    .col_sum     (col_sum),
    .col_carry   (col_carry),
    .sign_in     (array_sign),
    .exp_sum_in  (array_exp_sum),
    .cls_in      (array_cls),
    .invalid_in  (array_invalid),
    .valid_out   (norm_valid),
    .digits      (norm_digits),
    .digit_count (norm_digit_count),
    .sign_out    (norm_sign),
    .exp_sum_out (norm_exp_sum),
    .cls_out     (norm_cls),
    .invalid_out (norm_invalid)
  );

  // --------------------------------------------------------------------------
  // Round
  // --------------------------------------------------------------------------

  logic             round_valid;
  logic [33:0][3:0] round_coeff;
  logic [13:0]      round_exponent;
  logic             round_sign;
  logic [1:0]       round_cls;
  logic [3:0]       round_flags;

  dfu_round round (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .valid_in    (norm_valid),
    .digits      (norm_digits),
    .digit_count (norm_digit_count),
    .sign_in     (norm_sign),
    .exp_sum     (norm_exp_sum),
    .cls_in      (norm_cls),
    .invalid     (norm_invalid),
    .rm          (stage_rm[ROUND_STAGE]),
    .valid_out   (round_valid),
    .coeff       (round_coeff),
    .exponent    (round_exponent),
    .sign_out    (round_sign),
    .cls_out     (round_cls),
    .flags       (round_flags)
  );

  // --------------------------------------------------------------------------
  // Repack and write-back transport
  // --------------------------------------------------------------------------

  dfu_pack pack (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .valid_in    (round_valid),
    .coeff       (round_coeff),
    .exponent    (round_exponent),
    .sign        (round_sign),
    .cls         (round_cls),
    .flags       (round_flags),
    .trap_en     (trap_enable),
    .res_data    (res_data),
    .res_flags   (res_flags),
    .res_trap    (res_trap),
    .wr_data_a   (wr_data_a),
    .wr_data_b   (wr_data_b)
  );

  // --------------------------------------------------------------------------
  // AHB-Lite and control registers
  // --------------------------------------------------------------------------

  logic        request;
  logic [9:0]  request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] acknowledge_data;
  logic        acknowledge_error;

  dfu_ahb bus (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .test_enable (test_enable),
    .hsel        (hsel),
    .haddr_word  (haddr[11:2]),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .request     (request),
    .address     (request_address),
    .write       (request_write),
    .write_data  (request_data),
    .acknowledge (acknowledge),
    .read_data   (acknowledge_data),
    .error       (acknowledge_error)
  );

  dfu_csr registers (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .request       (request),
    .address       (request_address),
    .write         (request_write),
    .write_data    (request_data),
    .acknowledge   (acknowledge),
    .read_data     (acknowledge_data),
    .error         (acknowledge_error),
    .result_valid  (res_valid),
    .result_flags  (res_flags),
    .result_trap   (res_trap),
    .store_valid   (st_valid),
    .load_accept   (ld_valid & ld_ready),
    .mode_rm       (mode_rm),
    .mode_override (mode_override),
    .trap_enable   (trap_enable)
  );

endmodule
