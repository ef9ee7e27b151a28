// ============================================================================
// top_group.sv  Top group of the product below 100
// ============================================================================

module top_group (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       iss_valid,
  input  logic       iss_op,
  input  logic [7:0] iss_src_a,
  input  logic [7:0] iss_src_b,
  input  logic       iss_src_a_ready,
  input  logic       iss_src_b_ready,
  input  logic       wk_valid,
  input  logic [7:0] wk_tag,
  input  logic       scan_en,
  input  logic       scan_mode
);

  localparam int MUL_GROUPS = 2;
  localparam int PASSES     = 12 / MUL_GROUPS;
  localparam int LATENCY    = 13 + PASSES;
  localparam int NORM_STAGE = 4 + PASSES;
  localparam int WINDOW     = 11 + MUL_GROUPS;
  localparam int ENTRIES    = 8;
  localparam int HISTORY    = PASSES - 2;

  // Columns 19 to 22 are the only ones with pieces in group 22. The last two
  // passes form them, in window columns 9 to 12.
  localparam int TOP_COLUMN   = 19;
  localparam int FIRST_WINDOW = TOP_COLUMN - MUL_GROUPS * (PASSES - 1);

  // ==========================================================================
  // Unit
  // ==========================================================================

  // The script cuts the register file's operands and, outside the queue task,
  // the queue's grant report. The inputs tied here reach no logic that is
  // kept, or only issue fields that the grant report does not depend on.
  logic         iss_ready;
  logic         gnt_valid;
  logic         gnt_op;
  logic [7:0]   gnt_dst;
  logic         ld_ready;
  logic         res_valid;
  logic [7:0]   res_tag;
  logic [127:0] res_data;
  logic [3:0]   res_flags;
  logic         res_trap;
  logic         st_valid;
  logic [5:0]   st_id;
  logic [127:0] st_data;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [7:0]   scan_out;

  dfu #(
    .MUL_GROUPS (MUL_GROUPS)
  ) unit (
    .clk             (clk),
    .rst_n           (rst_n),
    .iss_valid       (iss_valid),
    .iss_ready       (iss_ready),
    .iss_op          (iss_op),
    .iss_rm          (3'd0),
    .iss_dst         (8'd0),
    .iss_src_a       (iss_src_a),
    .iss_src_b       (iss_src_b),
    .iss_src_a_ready (iss_src_a_ready),
    .iss_src_b_ready (iss_src_b_ready),
    .iss_store_id    (6'd0),
    .wk_valid        (wk_valid),
    .wk_tag          (wk_tag),
    .gnt_valid       (gnt_valid),
    .gnt_op          (gnt_op),
    .gnt_dst         (gnt_dst),
    .ld_valid        (1'b0),
    .ld_ready        (ld_ready),
    .ld_tag          (8'd0),
    .ld_data         (128'd0),
    .res_valid       (res_valid),
    .res_tag         (res_tag),
    .res_data        (res_data),
    .res_flags       (res_flags),
    .res_trap        (res_trap),
    .st_valid        (st_valid),
    .st_id           (st_id),
    .st_data         (st_data),
    .hclk            (1'b0),
    .hresetn         (1'b0),
    .hsel            (1'b0),
    .hwrite          (1'b0),
    .hready          (1'b0),
    .haddr           (12'd0),
    .htrans          (2'd0),
    .hsize           (3'd0),
    .hburst          (3'd0),
    .hprot           (4'd0),
    .hwdata          (32'd0),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam int LEADING = 9;

  // A RELAXED define lets the leading group reach 10 in the one bound that
  // its task assumes, and that task must then fail
`ifdef RELAXED_GROUPS
  localparam int GROUPS_LEADING = LEADING + 1;
`else
  localparam int GROUPS_LEADING = LEADING;
`endif

`ifdef RELAXED_PRODUCTS
  localparam int PRODUCTS_LEADING = LEADING + 1;
`else
  localparam int PRODUCTS_LEADING = LEADING;
`endif

`ifdef RELAXED_COLUMNS
  localparam int COLUMNS_LEADING = LEADING + 1;
`else
  localparam int COLUMNS_LEADING = LEADING;
`endif

  function automatic longint group_limit(input int group, input int leading);
    return group == 11 ? leading : 999;
  endfunction

  // Largest value of a column once the given pass has been added
  function automatic longint column_limit(input int column, input int pass, input int leading);
    longint limit;

    limit = 0;
    for (int multiplier = 0; multiplier < MUL_GROUPS * (pass + 1); multiplier++) begin
      if (column - multiplier >= 0 && column - multiplier < 12) begin
        limit += group_limit(column - multiplier, leading) * group_limit(multiplier, leading);
      end
    end

    return limit;
  endfunction

  // ==========================================================================
  // Environment
  // ==========================================================================

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b1;
    end
  end

  // Multiply grants reported after the first reset, which the queue task
  // proves to be at least P cycles apart
  logic             multiply_report;
  logic [LATENCY:1] report_history = '0;

  assign multiply_report = gnt_valid & ~gnt_op;

  always_ff @(posedge clk) begin
    report_history <= {report_history[LATENCY-1:1], multiply_report & started};
  end

  always_comb begin
    assume (!scan_en && !scan_mode);
  end

  // Multiply grants as the multiplier-free timer counts them
  logic [PASSES:1] grant_history = '0;

  always_ff @(posedge clk) begin
    grant_history <= {grant_history[PASSES-1:1], unit.queue.mul_granted};
  end

  // ==========================================================================
  // Values
  // ==========================================================================

  logic [11:0][MUL_GROUPS-1:0][20:0] product_value;
  logic [WINDOW-1:0][23:0]           window_value;
  logic [22:0][23:0]                 column_value;
  logic [16:0]                       partial_top;
  logic [16:0]                       partial_below;

  always_comb begin
    for (int group = 0; group < 12; group++) begin
      for (int lane = 0; lane < MUL_GROUPS; lane++) begin
        product_value[group][lane] = 21'(unit.array.product_sum[group][lane])
                                   + 21'(unit.array.product_carry[group][lane]);
      end
    end

    for (int column = 0; column < WINDOW; column++) begin
      window_value[column] = unit.array.window_sum[column] + unit.array.window_carry[column];
    end

    for (int column = 0; column < 23; column++) begin
      column_value[column] = unit.col_sum[column] + unit.col_carry[column];
    end

    partial_top   = 17'(unit.normalize.partial_sum_q[22]) + 17'(unit.normalize.partial_carry_q[22]);
    partial_below = 17'(unit.normalize.partial_sum_q[21]) + 17'(unit.normalize.partial_carry_q[21]);
  end

  // ==========================================================================
  // Word-level window
  // ==========================================================================

  // The window columns from FIRST_WINDOW up, accumulated as plain words. The
  // set is closed, because its feedback comes from top columns, which start
  // from zero in every pass.
  logic [WINDOW-1:FIRST_WINDOW][23:0] landing_value;
  logic [WINDOW-1:FIRST_WINDOW][23:0] reduced_value;
  logic [WINDOW-1:FIRST_WINDOW][23:0] feedback_value;
  logic [WINDOW-1:FIRST_WINDOW][23:0] updated_value;
  logic [WINDOW-1:FIRST_WINDOW][23:0] shadow;
  logic                               tracking = 1'b0;

  for (genvar column = FIRST_WINDOW; column < WINDOW; column++) begin : g_window
    always_comb begin
      landing_value[column] = '0;
      for (int lane = 0; lane < MUL_GROUPS; lane++) begin
        if (column - lane >= 0 && column - lane < 12) begin
          landing_value[column] += 24'(product_value[column - lane][lane]);
        end
      end
    end

    assign reduced_value[column]  = unit.array.accumulate[column].reduced[0]
                                  + unit.array.accumulate[column].reduced[1];
    assign feedback_value[column] = unit.array.accumulate[column].feedback_sum
                                  + unit.array.accumulate[column].feedback_carry;
    assign updated_value[column]  = unit.array.next_sum[column] + unit.array.next_carry[column];

    always_ff @(posedge clk) begin
      if (unit.array.window_enable) begin
        if (column + MUL_GROUPS < WINDOW && !unit.array.accumulate_first) begin
          shadow[column] <= landing_value[column] + shadow[column + MUL_GROUPS];
        end else begin
          shadow[column] <= landing_value[column];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unit.array.window_enable) begin
      tracking <= tracking | unit.array.accumulate_first;
    end
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

  logic grants_spaced;
  logic timer_holds;
  logic queue_holds;
  logic history_spaced;
  logic control_holds;
  logic groups_bounded;
  logic later_bounded;
  logic products_bounded;
  logic adders_exact;
  logic sums_exact;
  logic shadow_bounded;
  logic columns_bounded;
  logic partial_bounded;
  logic top_bounded;

  always_comb begin
    grants_spaced = !(multiply_report && started && |report_history[PASSES-1:1]);

    // multiplier-free timer, from power-up
    timer_holds = started || report_history == '0;
    for (int k = 0; k < HISTORY; k++) begin
      timer_holds &= !grant_history[k + 1] || unit.queue.mul_history[k];
    end
    timer_holds &= !unit.queue.mul_free || !(|grant_history[HISTORY+1:1]);
    for (int k = 1; k < PASSES; k++) begin
      timer_holds &= !report_history[k] || grant_history[k + 1];
    end

    // slot registers, age order among valid entries, grant report
    queue_holds = $countones(unit.queue.low_slot) <= 1 && $countones(unit.queue.high_slot) <= 1;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        for (int k = 0; k < ENTRIES; k++) begin
          if (i != j && j != k && i != k) begin
            queue_holds &= !(unit.queue.entry_valid[i] && unit.queue.entry_valid[j]
                             && unit.queue.entry_valid[k] && unit.queue.older[i][j]
                             && unit.queue.older[j][k] && !unit.queue.older[i][k]);
          end
        end
      end
    end
    queue_holds &= !multiply_report || grant_history[1];

    history_spaced = 1'b1;
    for (int i = 1; i <= LATENCY; i++) begin
      for (int j = i + 1; j <= LATENCY && j < i + PASSES; j++) begin
        history_spaced &= !(report_history[i] && report_history[j]);
      end
    end

    // pass and stage registers
    control_holds = 1'b1;
    for (int stage = 2; stage < LATENCY; stage++) begin
      control_holds &= !unit.stage_valid[stage] || report_history[stage - 1];
    end
    control_holds &= unit.array.accumulate_first == unit.stage_valid[4];
    for (int pass = 1; pass < PASSES; pass++) begin
      control_holds &= unit.array.product_pass[pass] == unit.stage_valid[3 + pass];
      control_holds &= unit.array.accumulate_pass[pass] == unit.stage_valid[4 + pass];
    end
    control_holds &= unit.array.select_first == !(|unit.array.product_pass);
    control_holds &= unit.normalize.resolve_valid == unit.stage_valid[NORM_STAGE + 1];
    control_holds &= unit.normalize.convert_valid == unit.stage_valid[NORM_STAGE + 2];

    // unpack output while the array reads it
    groups_bounded = 1'b1;
    if (|unit.stage_valid[2 + PASSES:3]) begin
      for (int group = 0; group < 12; group++) begin
        groups_bounded &= unit.a_groups[group] <= 10'(group_limit(group, GROUPS_LEADING));
        groups_bounded &= unit.b_groups[group] <= 10'(group_limit(group, GROUPS_LEADING));
      end
    end

    later_bounded = 1'b1;
    for (int pass = 1; pass < PASSES; pass++) begin
      if (unit.array.product_pass[pass]) begin
        for (int lane = 0; lane < MUL_GROUPS; lane++) begin
          later_bounded &= unit.array.later_groups[lane]
                        <= 10'(group_limit(MUL_GROUPS * pass + lane, GROUPS_LEADING));
        end
      end
    end

    // products while they are accumulated
    products_bounded = 1'b1;
    for (int pass = 0; pass < PASSES; pass++) begin
      if (pass == 0 ? unit.array.accumulate_first : unit.array.accumulate_pass[pass]) begin
        for (int group = 0; group < 12; group++) begin
          for (int lane = 0; lane < MUL_GROUPS; lane++) begin
            products_bounded &= product_value[group][lane]
                              <= 21'(group_limit(group, PRODUCTS_LEADING)
                                     * group_limit(MUL_GROUPS * pass + lane, PRODUCTS_LEADING));
          end
        end
      end
    end

    adders_exact = 1'b1;
    for (int column = FIRST_WINDOW; column < WINDOW; column++) begin
      adders_exact &= reduced_value[column] == landing_value[column];
      adders_exact &= updated_value[column] == reduced_value[column] + feedback_value[column];
    end

    sums_exact = 1'b1;
    if (tracking) begin
      for (int column = FIRST_WINDOW; column < WINDOW; column++) begin
        sums_exact &= window_value[column] == shadow[column];
      end
    end

    // stage 5 + k follows the accumulate of pass k
    shadow_bounded = 1'b1;
    for (int pass = 0; pass < PASSES; pass++) begin
      if (unit.stage_valid[5 + pass]) begin
        for (int column = FIRST_WINDOW; column < WINDOW; column++) begin
          if (column + MUL_GROUPS * pass >= TOP_COLUMN) begin
            shadow_bounded &= shadow[column] <= 24'(column_limit(column + MUL_GROUPS * pass, pass, LEADING));
          end
        end
      end
    end

    columns_bounded = 1'b1;
    if (unit.normalize.valid_in) begin
      for (int column = TOP_COLUMN; column < 23; column++) begin
        columns_bounded &= column_value[column] <= 24'(column_limit(column, PASSES - 1, COLUMNS_LEADING));
      end
    end

    partial_bounded = !unit.normalize.resolve_valid || partial_top + (partial_below >> 10) < 17'd100;

    top_bounded = !unit.normalize.convert_valid || unit.normalize.group_value_q[22] < 11'd100;
  end

  // ==========================================================================
  // Steps
  // ==========================================================================

  // Each task asserts one step and assumes only steps that earlier tasks
  // proved. The queue task comes first and assumes none.
  always_comb begin
`ifdef CHECK_QUEUE
    assert (grants_spaced);
`ifndef SPACING_ONLY
    assert (timer_holds);
    if (started) begin
      assert (queue_holds);
    end
`endif
`else
    assume (grants_spaced);

`ifdef CHECK_CONTROL
    assert (history_spaced);
`else
    assume (history_spaced);
`endif

`ifdef CHECK_ADDERS
    assert (adders_exact);
`elsif USE_ADDERS
    assume (adders_exact);
`endif

`ifdef CHECK_SUMS
    assert (sums_exact);
`elsif USE_SUMS
    assume (sums_exact);
`endif

    if (started) begin
`ifdef CHECK_CONTROL
      assert (control_holds);
      assert (groups_bounded);
      assert (later_bounded);
`else
      assume (control_holds);
      assume (groups_bounded);
      assume (later_bounded);
`endif

`ifdef CHECK_PRODUCTS
      assert (products_bounded);
`elsif USE_PRODUCTS
      assume (products_bounded);
`endif

`ifdef CHECK_COLUMNS
      assert (shadow_bounded);
      assert (columns_bounded);
`elsif USE_COLUMNS
      assume (columns_bounded);
`endif

`ifdef CHECK_GROUPS
      assert (partial_bounded);
      assert (top_bounded);
`endif
    end
`endif
  end

endmodule
