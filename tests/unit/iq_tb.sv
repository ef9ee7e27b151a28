// ============================================================================
// iq_tb.sv  Unit testbench of the issue queue against a model
// ============================================================================

`timescale 1ns / 1ps

module iq_tb;

  parameter int MUL_GROUPS = 3;
  parameter int CYCLES     = 40000;
  parameter int SEED       = 1;

  localparam int PASSES  = 12 / MUL_GROUPS;
  localparam int ENTRIES = 8;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic       clk = 1'b0;
  logic       rst_n;
  logic       iss_valid;
  logic       iss_ready;
  logic       iss_op;
  logic [2:0] iss_rm;
  logic [7:0] iss_dst;
  logic [7:0] iss_src_a;
  logic [7:0] iss_src_b;
  logic       iss_src_a_ready;
  logic       iss_src_b_ready;
  logic [5:0] iss_store_id;
  logic       wk_valid;
  logic [7:0] wk_tag;
  logic [2:0] mode_rm;
  logic       mode_override;
  logic [5:0] read_row_a;
  logic [3:0] read_bank_a;
  logic [5:0] read_row_b;
  logic [3:0] read_bank_b;
  logic       gnt_valid;
  logic       gnt_op;
  logic [7:0] gnt_dst;
  logic [2:0] gnt_rm;
  logic [5:0] gnt_store_id;

  always #0.5 clk = ~clk;

  dfu_iq #(
    .MUL_GROUPS (MUL_GROUPS)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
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
  // Model
  // --------------------------------------------------------------------------

  // Entries are kept in any slot, ordered by acceptance number
  logic       model_valid    [ENTRIES];
  int         model_order    [ENTRIES];
  logic       model_op       [ENTRIES];
  logic [2:0] model_rm       [ENTRIES];
  logic [7:0] model_dst      [ENTRIES];
  logic [7:0] model_src_a    [ENTRIES];
  logic [7:0] model_src_b    [ENTRIES];
  logic       model_a_ready  [ENTRIES];
  logic       model_b_ready  [ENTRIES];
  logic [5:0] model_store_id [ENTRIES];

  int         accepted_count;
  int         cycle;
  int         last_multiply;
  int         grant_slot;
  int         errors;

  logic       expect_ready;
  logic       expect_gnt_valid;
  logic       expect_gnt_op;
  logic [7:0] expect_gnt_dst;
  logic [2:0] expect_gnt_rm;
  logic [5:0] expect_gnt_store_id;

  // Coverage counts
  int         seen_dispatch_wake;
  int         seen_timer_block;
  int         seen_full;
  int         seen_choice;
  int         seen_reset_accept;
  int         seen_grant_and_accept_full;
  int         seen_multiply;
  int         seen_store;

  function automatic logic model_eligible(input int slot);
    logic free;
    free = (cycle - last_multiply) >= PASSES;
    return model_valid[slot] & model_a_ready[slot]
         & (model_op[slot] | (model_b_ready[slot] & free));
  endfunction

  function automatic int model_count();
    int count;
    count = 0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      count += int'(model_valid[slot]);
    end
    return count;
  endfunction

  // Oldest eligible entry, -1 for none
  function automatic int model_select();
    int chosen;
    int eligible_count;
    chosen         = -1;
    eligible_count = 0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      if (model_eligible(slot)) begin
        eligible_count++;
        if (chosen < 0 || model_order[slot] < model_order[chosen]) begin
          chosen = slot;
        end
      end
    end
    if (eligible_count > 1) begin
      seen_choice++;
    end
    return chosen;
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  int issue_percent;
  int wake_percent;
  int ready_percent;
  int store_percent;
  int reset_permille;
  int reset_left;

  // Small tag pool across all banks, so that wakeups hit often
  function automatic logic [7:0] random_tag();
    logic [7:0] tag;
    tag      = 8'($urandom_range(0, 255));
    tag[5:2] = 4'($urandom_range(0, 1));
    return tag;
  endfunction

  task automatic drive();
    iss_valid       = ($urandom_range(0, 99) < issue_percent);
    iss_op          = ($urandom_range(0, 99) < store_percent);
    iss_rm          = 3'($urandom_range(0, 7));
    iss_dst         = 8'($urandom_range(0, 255));
    iss_src_a       = random_tag();
    iss_src_b       = random_tag();
    iss_src_a_ready = ($urandom_range(0, 99) < ready_percent);
    iss_src_b_ready = ($urandom_range(0, 99) < ready_percent);
    iss_store_id    = 6'($urandom_range(0, 63));
    wk_valid        = ($urandom_range(0, 99) < wake_percent);
    wk_tag          = random_tag();
    if ($urandom_range(0, 99) < 5) begin
      mode_rm       = 3'($urandom_range(0, 7));
      mode_override = ($urandom_range(0, 3) == 0);
    end
    if (reset_left > 0) begin
      reset_left--;
      rst_n = 1'b0;
    end else if ($urandom_range(0, 999) < reset_permille) begin
      reset_left = $urandom_range(0, 3);
      rst_n      = 1'b0;
    end else begin
      rst_n = 1'b1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  task automatic check_registered();
    if (iss_ready !== expect_ready) begin
      fail($sformatf("iss_ready %b, expected %b", iss_ready, expect_ready));
    end
    if (gnt_valid !== expect_gnt_valid || gnt_op !== expect_gnt_op || gnt_dst !== expect_gnt_dst) begin
      fail($sformatf("gnt %b %b %h, expected %b %b %h", gnt_valid, gnt_op, gnt_dst,
                     expect_gnt_valid, expect_gnt_op, expect_gnt_dst));
    end
    if (expect_gnt_valid && gnt_rm !== expect_gnt_rm) begin
      fail($sformatf("gnt_rm %0d, expected %0d", gnt_rm, expect_gnt_rm));
    end
    if (expect_gnt_valid && gnt_store_id !== expect_gnt_store_id) begin
      fail($sformatf("gnt_store_id %0d, expected %0d", gnt_store_id, expect_gnt_store_id));
    end
  endtask

  task automatic check_launch();
    logic [5:0] row_a;
    logic [3:0] bank_a;
    logic [5:0] row_b;
    logic [3:0] bank_b;
    row_a  = '0;
    bank_a = '0;
    row_b  = '0;
    bank_b = '0;
    if (grant_slot >= 0) begin
      row_a  = model_src_a[grant_slot][5:0];
      bank_a = 4'b0001 << model_src_a[grant_slot][7:6];
      row_b  = model_src_b[grant_slot][5:0];
      bank_b = model_op[grant_slot] ? 4'b0000 : 4'b0001 << model_src_b[grant_slot][7:6];
    end
    if (read_row_a !== row_a || read_bank_a !== bank_a) begin
      fail($sformatf("read A %h %b, expected %h %b", read_row_a, read_bank_a, row_a, bank_a));
    end
    if (read_bank_b !== bank_b || (bank_b != 0 && read_row_b !== row_b)) begin
      fail($sformatf("read B %h %b, expected %h %b", read_row_b, read_bank_b, row_b, bank_b));
    end
  endtask

  // --------------------------------------------------------------------------
  // Model step at the clock edge
  // --------------------------------------------------------------------------

  task automatic model_step();
    logic accept;
    int   count;
    int   free_slot;

    accept = iss_valid & iss_ready;
    count  = model_count();

    if (!rst_n) begin
      if (accept) begin
        seen_reset_accept++;
      end
      for (int slot = 0; slot < ENTRIES; slot++) begin
        model_valid[slot] = 1'b0;
      end
      expect_gnt_valid = 1'b0;
      expect_gnt_op    = 1'b0;
      expect_gnt_dst   = '0;
      expect_ready     = 1'b0;
      return;
    end

    expect_ready = (count + int'(accept)) <= 7;
    if (iss_valid && !iss_ready && count == 8) begin
      seen_full++;
    end
    if (accept && grant_slot >= 0 && count == 7) begin
      seen_grant_and_accept_full++;
    end

    // Grant
    expect_gnt_valid = grant_slot >= 0;
    expect_gnt_op    = 1'b0;
    expect_gnt_dst   = '0;
    if (grant_slot >= 0) begin
      expect_gnt_op       = model_op[grant_slot];
      expect_gnt_dst      = model_dst[grant_slot];
      expect_gnt_store_id = model_store_id[grant_slot];
      if (mode_override || model_rm[grant_slot] == 3'd7) begin
        expect_gnt_rm = mode_rm;
      end else begin
        expect_gnt_rm = model_rm[grant_slot];
      end
      if (model_op[grant_slot]) begin
        seen_store++;
      end else begin
        last_multiply = cycle;
        seen_multiply++;
      end
      model_valid[grant_slot] = 1'b0;
    end

    // Wakeups of waiting entries
    for (int slot = 0; slot < ENTRIES; slot++) begin
      if (model_valid[slot] && wk_valid && wk_tag == model_src_a[slot]) begin
        model_a_ready[slot] = 1'b1;
      end
      if (model_valid[slot] && wk_valid && wk_tag == model_src_b[slot]) begin
        model_b_ready[slot] = 1'b1;
      end
    end

    // Accept, with a wakeup in the same cycle
    if (accept) begin
      free_slot = -1;
      for (int slot = ENTRIES - 1; slot >= 0; slot--) begin
        if (!model_valid[slot]) begin
          free_slot = slot;
        end
      end
      if (free_slot < 0) begin
        fail("issue accepted into a full queue");
      end else begin
        model_valid[free_slot]    = 1'b1;
        model_order[free_slot]    = accepted_count;
        model_op[free_slot]       = iss_op;
        model_rm[free_slot]       = iss_rm;
        model_dst[free_slot]      = iss_dst;
        model_src_a[free_slot]    = iss_src_a;
        model_src_b[free_slot]    = iss_src_b;
        model_store_id[free_slot] = iss_store_id;
        model_a_ready[free_slot]  = iss_src_a_ready | (wk_valid && wk_tag == iss_src_a);
        model_b_ready[free_slot]  = iss_src_b_ready | (wk_valid && wk_tag == iss_src_b);
        if ((!iss_src_a_ready && wk_valid && wk_tag == iss_src_a)
            || (!iss_src_b_ready && !iss_op && wk_valid && wk_tag == iss_src_b)) begin
          seen_dispatch_wake++;
        end
        accepted_count++;
      end
    end
  endtask

  // A multiply with both sources ready held back by the timer
  task automatic note_timer_block();
    for (int slot = 0; slot < ENTRIES; slot++) begin
      if (model_valid[slot] && !model_op[slot] && model_a_ready[slot] && model_b_ready[slot]
          && (cycle - last_multiply) < PASSES) begin
        seen_timer_block++;
        return;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Multiply spacing from the ports alone
  // --------------------------------------------------------------------------

  int last_port_multiply;
  int shortest_interval;
  int interval_at_p;

  always @(posedge clk) begin
    if (gnt_valid === 1'b1 && gnt_op === 1'b0) begin
      if (cycle - last_port_multiply < shortest_interval) begin
        shortest_interval = cycle - last_port_multiply;
      end
      if (cycle - last_port_multiply == PASSES) begin
        interval_at_p++;
      end
      last_port_multiply = cycle;
    end
  end

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------

  task automatic run_phase(input string name, input int cycles);
    for (int step = 0; step < cycles; step++) begin
      @(negedge clk);
      check_registered();
      drive();
      #0.2;
      grant_slot = model_select();
      note_timer_block();
      check_launch();
      @(posedge clk);
      model_step();
      cycle++;
    end
    $display("phase %-12s done at cycle %0d, errors %0d", name, cycle, errors);
  endtask

  int seed;

  initial begin
    seed = SEED;
    void'($urandom(seed));
    errors             = 0;
    cycle              = 0;
    accepted_count     = 0;
    last_multiply      = -100;
    last_port_multiply = -100;
    shortest_interval  = 1000;
    interval_at_p      = 0;
    seen_dispatch_wake = 0;
    seen_timer_block   = 0;
    seen_full          = 0;
    seen_choice        = 0;
    seen_reset_accept  = 0;
    seen_grant_and_accept_full = 0;
    seen_multiply      = 0;
    seen_store         = 0;
    mode_rm            = '0;
    mode_override      = 1'b0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      model_valid[slot] = 1'b0;
    end

    // Power-up reset of two cycles
    rst_n     = 1'b0;
    iss_valid = 1'b0;
    wk_valid  = 1'b0;
    reset_left = 0;
    repeat (2) @(posedge clk);
    expect_ready     = 1'b0;
    expect_gnt_valid = 1'b0;
    expect_gnt_op    = 1'b0;
    expect_gnt_dst   = '0;

    // Mixed traffic
    issue_percent  = 60;
    wake_percent   = 50;
    ready_percent  = 30;
    store_percent  = 25;
    reset_permille = 0;
    run_phase("mixed", CYCLES / 4);

    // Queue kept full, few wakeups
    issue_percent = 95;
    wake_percent  = 15;
    run_phase("full", CYCLES / 4);

    // Independent multiplies at the full rate
    issue_percent = 100;
    ready_percent = 100;
    store_percent = 0;
    wake_percent  = 0;
    run_phase("throughput", 400);
    if (interval_at_p < 400 / PASSES - 5) begin
      fail($sformatf("only %0d multiplies at the full rate", interval_at_p));
    end

    // Resets among ready multiplies
    reset_permille = 50;
    run_phase("reset rate", 2000);

    // Resets in mid-traffic
    issue_percent  = 70;
    wake_percent   = 50;
    ready_percent  = 40;
    store_percent  = 30;
    reset_permille = 20;
    run_phase("resets", CYCLES / 4);

    // Mixed again, with occasional resets
    reset_permille = 3;
    run_phase("mixed", CYCLES / 4);

    $display("multiplies %0d, stores %0d, choices %0d, dispatch wakeups %0d, timer blocks %0d",
             seen_multiply, seen_store, seen_choice, seen_dispatch_wake, seen_timer_block);
    $display("full stalls %0d, grant with accept at seven %0d, accepts in reset %0d",
             seen_full, seen_grant_and_accept_full, seen_reset_accept);
    $display("shortest multiply interval %0d (P = %0d), at full rate %0d",
             shortest_interval, PASSES, interval_at_p);

    if (shortest_interval < PASSES) begin
      fail("multiplies granted closer than P cycles");
    end
    if (seen_dispatch_wake == 0 || seen_timer_block == 0 || seen_full == 0 || seen_choice == 0
        || seen_reset_accept == 0 || seen_grant_and_accept_full == 0) begin
      fail("a case was never reached");
    end

    if (errors == 0) begin
      $display("IQ PASS");
    end else begin
      $display("IQ FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
