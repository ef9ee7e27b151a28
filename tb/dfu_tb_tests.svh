// ============================================================================
// dfu_tb_tests.svh  Test programs of the dfu testbench
// ============================================================================

  // ==========================================================================
  // Sequencer helpers
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_fabric_cycles(input int count);
    repeat (count) @(negedge hclk);
  endtask

  function automatic bit core_idle();
    if (plan.size() > 0 || issue_stream.size() > 0 || load_stream.size() > 0
        || queue_model.size() > 0)
      return 0;
    for (int slot = 0; slot < RING; slot++)
      if (expect_result[slot].valid || expect_store[slot].valid || expect_grant[slot].valid)
        return 0;
    for (int tag = 0; tag < 256; tag++)
      if (register_wake_due[tag] || register_open[tag])
        return 0;
    return 1;
  endfunction

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while (!core_idle()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("core work not finished after %0d cycles", limit));
        describe_state();
        return;
      end
    end
  endtask

  task automatic wait_plan(input int limit);
    int waited;
    waited = 0;
    while (plan.size() > 0 && waited <= limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  function automatic void default_knobs();
    knob_issue_pct     = 100;
    knob_load_pct      = 100;
    knob_ready_pct     = 50;
    knob_wake_delay    = 0;
    knob_race_pct      = 0;
    knob_dependent_pct = 0;
    knob_store_pct     = 0;
    knob_group_pct     = 0;
    knob_fanout_pct    = 0;
    knob_repeat        = 1;
    knob_fold_pct      = 50;
    knob_wait_written  = 0;
    knob_rm_policy     = RM_DIRECT;
  endfunction

  function automatic int pick(input int first, input int second, input int third);
    case ($urandom_range(2))
      0:       return first;
      1:       return second;
      default: return third;
    endcase
  endfunction

  function automatic void random_knobs();
    knob_issue_pct     = pick(35, 75, 100);
    knob_load_pct      = pick(35, 75, 100);
    knob_ready_pct     = pick(0, 50, 100);
    knob_wake_delay    = pick(0, 2, 6);
    knob_race_pct      = pick(0, 20, 50);
    knob_dependent_pct = pick(0, 30, 60);
    knob_store_pct     = pick(0, 30, 60);
    knob_group_pct     = pick(0, 20, 50);
    knob_fanout_pct    = pick(0, 0, 10);
    knob_repeat        = pick(1, 1, 2);
    knob_fold_pct      = pick(0, 50, 100);
    knob_wait_written  = chance(20);
    knob_rm_policy     = RM_DIRECT;
  endfunction

  // Lines of one file, in order or shuffled; code 7 lines are left out
  // when MODE will not hold 0.
  function automatic void plan_file(input int file, input int limit, input bit shuffle,
                                    input bit skip_dynamic);
    int lines [$];
    for (int line = 0; line < file_count[file]; line++)
      if (!(skip_dynamic && vector_code(file * FILE_LINES + line) == 3'd7))
        lines.push_back(file * FILE_LINES + line);
    if (shuffle)
      lines.shuffle();
    for (int index = 0; index < lines.size() && index < limit; index++)
      plan.push_back(lines[index]);
  endfunction

  function automatic void plan_mixed(input int count, input bit skip_dynamic);
    int lines [$];
    for (int file = 0; file < FILES; file++)
      for (int line = 0; line < file_count[file]; line++)
        if (!(skip_dynamic && vector_code(file * FILE_LINES + line) == 3'd7))
          lines.push_back(file * FILE_LINES + line);
    lines.shuffle();
    for (int index = 0; index < lines.size() && index < count; index++)
      plan.push_back(lines[index]);
  endfunction

  function automatic int plan_code(input int file, input logic [2:0] code);
    int count;
    count = 0;
    for (int line = 0; line < file_count[file]; line++)
      if (vector_code(file * FILE_LINES + line) == code) begin
        plan.push_back(file * FILE_LINES + line);
        count++;
      end
    return count;
  endfunction

  // Rounding lines whose operands also appear with each listed code.
  function automatic void plan_siblings(input logic [2:0] code, input logic [2:0] other,
                                        input int limit);
    int lines [$];
    for (int line = 0; line < file_count[FILE_ROUND]; line++) begin
      int index;
      index = FILE_ROUND * FILE_LINES + line;
      if (same_rounding(vector_code(index), code) && vector_for_code(index, other) >= 0)
        lines.push_back(index);
    end
    if (lines.size() < 4)
      fail($sformatf("mul_round has %0d lines whose operands also appear with code %0d",
                     lines.size(), other));
    lines.shuffle();
    for (int index = 0; index < lines.size() && index < limit; index++)
      plan.push_back(lines[index]);
  endfunction

  function automatic string number_text(input real value);
    if (value == $floor(value))
      return $sformatf("%0d", int'(value));
    return $sformatf("%0.3f", value);
  endfunction

  // ==========================================================================
  // Power-up and calibration
  // ==========================================================================

  task automatic power_up();
    wait (setup_done);
    reset_register_model();
    release_cycle = 4;
    csr_reset_event(release_cycle - 1);
    load_vectors();
    wait (released);
    wait_cycles(2);
  endtask

  // Two independent multiplies back to back give the pass count P from
  // their grant spacing and the latency L from grant to write-back.
  task automatic calibrate();
    int vector;
    int waited;
    default_knobs();
    knob_wait_written = 1;
    knob_ready_pct    = 100;
    knob_repeat       = 2;
    one_register      = allocate_register();
    register_fixed[one_register] = 1;
    load_stream.push_back('{tag: one_register[7:0], data: DECIMAL_ONE, after: -1});
    vector = FILE_RANDOM * FILE_LINES;
    while (vector_code(vector) == 3'd7 && vector < FILE_RANDOM * FILE_LINES + file_count[FILE_RANDOM] - 1)
      vector++;
    plan.push_back(vector);

    waited = 0;
    while (calibration_results.size() < 2 && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (calibration_grants.size() != 2 || calibration_results.size() != 2) begin
      fail($sformatf("calibration saw %0d grants and %0d results", calibration_grants.size(),
                     calibration_results.size()));
      finish_run();
    end
    passes  = calibration_grants[1] - calibration_grants[0];
    latency = calibration_results[0] - calibration_grants[0];
    if (passes != 3 && passes != 4 && passes != 6)
      fail($sformatf("multiplies granted %0d cycles apart, expected 3, 4 or 6", passes));
    if (latency != 13 + passes)
      fail($sformatf("grant to write-back %0d cycles with %0d passes, expected %0d", latency,
                     passes, 13 + passes));
    if (calibration_results[1] - calibration_results[0] != passes)
      fail("second calibration result not one pass interval after the first");
    foreach (calibration_values[index])
      if (calibration_values[index] != {vector_result(vector), vector_flags(vector)})
        fail($sformatf("calibration result %h differs from line %0d of mul_random",
                       calibration_values[index], vector - FILE_RANDOM * FILE_LINES));
    if (error_count > 0)
      finish_run();

    wait_idle(30000);
    last_multiply = calibration_grants[1];
    model_on      = 1;
    wait_cycles(2);
    checks_on     = 1;
    default_knobs();
  endtask

  // ==========================================================================
  // Final register checks and verdict
  // ==========================================================================

  task automatic final_checks();
    wait_idle(30000);
    wait_cycles(4);
    for (int word = REG_MODE; word <= REG_ID; word++)
      csr_check(12'(word * 4));
    csr_check(12'h020 + 12'($urandom_range(1000) * 4));
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  initial begin : watchdog
    wait (setup_done);
    #(clock_period * 60000);
    $display("BENCH FAIL watchdog: run %s did not finish", test_name);
    $finish;
  end

  // ==========================================================================
  // Workload: sustained independent multiplies
  // ==========================================================================

  task automatic test_workload();
    int  count;
    int  first;
    int  last;
    real interval;
    knob_wait_written = 1;
    knob_ready_pct    = 100;
    knob_repeat       = 2;
    plan_file(FILE_RANDOM, 260, 0, 0);
    measuring = 1;
    wait_idle(30000);
    measuring = 0;

    count = result_cycles.size();
    if (count < 40) begin
      fail($sformatf("workload gave only %0d results", count));
      return;
    end
    first    = count / 10;
    last     = count - 1 - count / 10;
    interval = real'(result_cycles[last] - result_cycles[first]) / real'(last - first);
    $display("FIGURE multiplier_groups %0d", 12 / passes);
    $display("FIGURE cycles_per_multiply %s", number_text(interval));
    $display("FIGURE grant_to_writeback_cycles %0d", longest_writeback);
    if (interval > passes + 0.001)
      fail($sformatf("sustained interval %s cycles, expected %0d", number_text(interval), passes));
    if (longest_writeback != latency)
      fail($sformatf("grant to write-back %0d, expected %0d", longest_writeback, latency));
  endtask

  // ==========================================================================
  // Random: dependent traffic over every vector file
  // ==========================================================================

  task automatic test_random();
    plan_mixed(360, 0);
    while (plan.size() > 0) begin
      random_knobs();
      wait_cycles($urandom_range(150, 300));
      case ($urandom_range(3))
        0:       csr_write(12'h004, $urandom);
        1:       csr_check(12'h008);
        default: csr_check(12'(($urandom_range(REG_MUL_COUNT, REG_TRAP_COUNT)) * 4));
      endcase
    end
    if (races_seen == 0)
      fail("no wakeup arrived in the dispatch cycle of its dependent operation");
  endtask

  // ==========================================================================
  // Special values, redundant declets and exponent edges
  // ==========================================================================

  task automatic test_special();
    csr_write(12'h004, 32'h0000_000f);
    knob_dependent_pct = 10;
    knob_store_pct     = 10;
    knob_ready_pct     = 100;
    plan_file(FILE_SPECIAL, FILE_LINES, 1, 0);
    plan_file(FILE_REDUNDANT, FILE_LINES, 1, 0);
    plan_file(FILE_EDGE, FILE_LINES, 1, 0);
    plan_file(FILE_CARRY, FILE_LINES, 1, 0);
    wait_idle(30000);
    csr_check(12'h008);
    csr_check(12'h018);
    csr_write(12'h004, 32'h0000_0000);
  endtask

  // ==========================================================================
  // Rounding: every code directly, through MODE and by override
  // ==========================================================================

  task automatic test_rounding();
    int round_lines;

    // direct codes, MODE holding 0
    round_lines = file_count[FILE_ROUND];
    knob_ready_pct = 80;
    plan_file(FILE_ROUND, FILE_LINES, 1, 0);
    wait_idle(30000);

    // every product length and lone sticky digits
    plan_file(FILE_LENGTH, FILE_LINES, 1, 0);
    wait_idle(30000);

    // dynamic code 7 through MODE.rm
    for (int code = 0; code < 8; code++) begin
      csr_write(12'h000, 32'(code));
      csr_check(12'h000);

      // The spare codes 5 and 6 round apart in the two revisions, so every
      // tie, near tie and range limit of theirs is issued as code 7.
      if (code == 5 || code == 6) begin
        knob_rm_policy = RM_DYNAMIC;
        if (plan_code(FILE_ROUND, 3'(code)) == 0)
          fail($sformatf("mul_round has no line with code %0d", code));
        void'(plan_code(FILE_EDGE, 3'(code)));
      end else begin
        knob_rm_policy = chance(50) ? RM_DYNAMIC : RM_MIXED;
        for (int line = 0; line < round_lines; line++)
          if (same_rounding(vector_code(FILE_ROUND * FILE_LINES + line), 3'(code)) && chance(15))
            plan.push_back(FILE_ROUND * FILE_LINES + line);
      end
      wait_idle(30000);
    end

    // override
    for (int code = 0; code < 8; code++) begin
      csr_write(12'h000, 32'h0000_0100 | 32'(code));
      knob_rm_policy = RM_OVERRIDE;
      for (int line = 0; line < round_lines; line++)
        if (same_rounding(vector_code(FILE_ROUND * FILE_LINES + line), 3'(code)) && chance(8))
          plan.push_back(FILE_ROUND * FILE_LINES + line);
      wait_idle(30000);
    end

    // MODE changed while multiplies are in flight
    csr_write(12'h000, 32'h0000_0002);
    knob_rm_policy = RM_DYNAMIC;
    plan_siblings(3'd2, 3'd3, 60);
    wait_cycles(30);
    csr_write(12'h000, 32'h0000_0003);
    wait_cycles(20);
    csr_write(12'h000, 32'h0000_0002);
    wait_idle(30000);
    csr_write(12'h000, 32'h0000_0005);
    plan_siblings(3'd5, 3'd6, 60);
    wait_cycles(30);
    csr_write(12'h000, 32'h0000_0006);
    wait_cycles(20);
    csr_write(12'h000, 32'h0000_0005);
    wait_idle(30000);
    csr_write(12'h000, 32'h0000_0000);
    knob_rm_policy = RM_DIRECT;
    plan_siblings(3'd4, 3'd1, 60);
    wait_cycles(30);
    csr_write(12'h000, 32'h0000_0101);
    wait_cycles(20);
    csr_write(12'h000, 32'h0000_0000);
    wait_idle(30000);
  endtask

  // ==========================================================================
  // Back-pressure: write-port conflicts and a full queue
  // ==========================================================================

  task automatic test_backpressure();
    int refused_before;
    knob_dependent_pct = 40;
    knob_store_pct     = 40;
    knob_ready_pct     = 60;
    plan_file(FILE_RANDOM, 220, 1, 0);
    for (int burst = 0; burst < 12; burst++) begin
      wait_cycles($urandom_range(60, 140));
      void'(generate_fanout(FILE_RANDOM * FILE_LINES + $urandom_range(file_count[FILE_RANDOM] - 1),
                            $urandom_range(9, 12)));
    end
    wait_idle(30000);
    if (queue_full_seen == 0)
      fail("queue never filled");
    if (loads_refused == 0)
      fail("no load met a result write");
  endtask

  // ==========================================================================
  // Wakeup races
  // ==========================================================================

  // One issue waits behind a full queue with its ready bits as they were
  // when iss_valid rose, and the only wakeup of each source under test
  // comes in a chosen cycle of the wait (WAKE_*, or -1 for a source that
  // is ready when iss_valid rises).
  task automatic wait_with_wakeup(input bit store, input int when_a, input int when_b,
                                  input bit same_source);
    int         vector;
    int         gate;
    int         product;
    int         sources [2];
    int         waited;
    operation_t operation;

    // operands written, only the sources under test left unwoken
    vector = FILE_RANDOM * FILE_LINES + $urandom_range(file_count[FILE_RANDOM] - 1);
    if (same_source) begin
      int squares [$];
      for (int line = 0; line < file_count[FILE_EDGE]; line++)
        if (vector_a(FILE_EDGE * FILE_LINES + line) == vector_b(FILE_EDGE * FILE_LINES + line))
          squares.push_back(FILE_EDGE * FILE_LINES + line);
      if (squares.size() == 0)
        fail("mul_edge has no line with equal operands");
      else
        vector = squares[$urandom_range(squares.size() - 1)];
    end
    sources[0] = allocate_register();
    sources[1] = same_source ? sources[0] : allocate_register();
    wake_blocked[sources[0]] = when_a >= 0;
    wake_blocked[sources[1]] = (same_source && when_a >= 0) || when_b >= 0;
    load_stream.push_back('{tag: sources[0][7:0], data: vector_a(vector), after: -1});
    if (!same_source)
      load_stream.push_back('{tag: sources[1][7:0], data: vector_b(vector), after: -1});
    waited = 0;
    while (waited < 200 && (load_stream.size() > 0 || !written_by(sources[0], cycle)
                            || !written_by(sources[1], cycle)
                            || (register_wake_due[sources[0]] && !wake_blocked[sources[0]])
                            || (register_wake_due[sources[1]] && !wake_blocked[sources[1]]))) begin
      @(negedge clk);
      waited++;
    end

    // eight operations on a register that is loaded only during the wait
    gate = allocate_register();
    for (int index = 0; index < QUEUE_DEPTH; index++)
      if (index % 2 == 0)
        push_copy(gate);
      else
        push_store(gate);

    // the issue under test
    if (store) begin
      push_store(sources[0]);
      operation = issue_stream[issue_stream.size() - 1];
    end else begin
      product      = allocate_register();
      operation    = new_operation(0, product, sources[0], sources[1], EXPECT_VECTOR, vector);
      operation.rm = vector_code(vector);
      issue_stream.push_back(operation);
    end
    directed_ready  = '{when_a < 0, same_source ? when_a < 0 : when_b < 0};
    directed_tag    = '{when_a >= 0 ? sources[0] : -1,
                        !same_source && when_b >= 0 ? sources[1] : -1};
    directed_when   = '{when_a, when_b};
    directed_waited = 0;
    directed_accept = NO_CYCLE;
    directed_serial = operation.serial;

    waited = 0;
    while (directed_waited < 6 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    load_stream.push_back('{tag: gate[7:0], data: vector_result(vector), after: -1});
    waited = 0;
    while (directed_accept == NO_CYCLE && waited < 200) begin
      @(negedge clk);
      waited++;
    end

    if (directed_accept == NO_CYCLE || directed_waited < 6)
      fail($sformatf("directed issue (serial %0d) waited %0d cycles and was %saccepted",
                     directed_serial, directed_waited, directed_accept == NO_CYCLE ? "not " : ""));
    for (int source = 0; source < 2; source++) begin
      if (directed_tag[source] >= 0)
        fail($sformatf("wakeup of source %0d not sent while the issue waited", source));
      else if (directed_when[source] == WAKE_LAST
               && directed_wake_cycle[source] != directed_accept - 1)
        fail($sformatf("wakeup of source %0d in cycle %0d, the issue was accepted in %0d", source,
                       directed_wake_cycle[source], directed_accept));
    end
    directed_serial = -1;
    directed_tag    = '{-1, -1};
    wake_blocked[sources[0]] = 0;
    wake_blocked[sources[1]] = 0;
    wait_idle(2000);
  endtask

  task automatic test_wakeup();

    // wakeups while a held issue waits
    knob_fold_pct = 0;
    wait_with_wakeup(0, WAKE_FIRST,  -1,          0);
    wait_with_wakeup(0, -1,          WAKE_MIDDLE, 0);
    wait_with_wakeup(0, WAKE_LAST,   -1,          0);
    wait_with_wakeup(0, -1,          WAKE_LAST,   0);
    wait_with_wakeup(0, WAKE_FIRST,  WAKE_LAST,   0);
    wait_with_wakeup(0, WAKE_LAST,   WAKE_MIDDLE, 0);
    wait_with_wakeup(0, WAKE_MIDDLE, -1,          1);
    wait_with_wakeup(1, WAKE_MIDDLE, -1,          0);
    wait_with_wakeup(1, WAKE_LAST,   -1,          0);
    default_knobs();

    // random races
    plan_mixed(260, 0);
    while (plan.size() > 0) begin
      knob_issue_pct     = pick(60, 100, 100);
      knob_load_pct      = pick(50, 80, 100);
      knob_ready_pct     = pick(0, 30, 60);
      knob_wake_delay    = pick(0, 0, 3);
      knob_race_pct      = pick(30, 60, 90);
      knob_dependent_pct = pick(30, 60, 80);
      knob_store_pct     = pick(30, 50, 80);
      knob_group_pct     = pick(20, 50, 80);
      knob_fanout_pct    = pick(0, 10, 25);
      knob_fold_pct      = pick(0, 30, 100);
      wait_cycles($urandom_range(120, 240));
    end
    wait_idle(30000);
    if (races_seen == 0)
      fail("no wakeup arrived in the dispatch cycle of its dependent operation");
    if (waiting_wakes_seen < 10)
      fail($sformatf("only %0d issues took a wakeup that came while they waited",
                     waiting_wakes_seen));
    if (wake_in_write == 0)
      fail("no wakeup arrived in its write cycle");
    if (pair_grants == 0)
      fail("a store and a multiply were never eligible together");
  endtask

  // ==========================================================================
  // AHB-Lite registers
  // ==========================================================================

  task automatic test_ahb();
    logic [31:0] data;
    int          ids [$];
    logic [11:0] unmapped [6];
    logic [31:0] counter_seeds [4];
    unmapped      = '{12'h020, 12'h024, 12'h100, 12'h400, 12'h800, 12'hffc};
    counter_seeds = '{32'hffff_fff0, 32'hffff_fffe, 32'hffff_fff0, 32'hffff_ffff};

    // identity, masks and unmapped offsets
    csr_check(12'h01c);
    csr_write(12'h01c, 32'h1234_5678);
    csr_check(12'h01c);
    csr_write(12'h000, 32'hffff_ffff);
    csr_check(12'h000);
    csr_write(12'h004, 32'hffff_ffff);
    csr_check(12'h004);
    csr_write(12'h000, 32'h0000_0000);
    csr_write(12'h004, 32'h0000_0000);
    foreach (unmapped[index]) begin
      csr_write(unmapped[index], 32'hffff_ffff);
      csr_check(unmapped[index]);
    end
    for (int word = REG_MODE; word <= REG_ID; word++)
      csr_check(12'(word * 4));

    // byte lanes ignored
    csr_write(12'h005, 32'h0000_0006);
    csr_check(12'h006);
    csr_check(12'h007);
    csr_write(12'h003, 32'h0000_0104);
    csr_check(12'h001);
    csr_write(12'h000, 32'h0000_0000);

    // sizes other than a word answer ERROR and change nothing
    for (int size = 0; size < 8; size++) begin
      transfer_t transfer;
      int        id;
      if (size == 2)
        continue;
      transfer      = word_transfer(chance(50), 12'(($urandom_range(7)) * 4), $urandom);
      transfer.size = 3'(size);
      id = ahb_start(transfer);
      ahb_wait(id);
      if (!ahb_error[id])
        fail($sformatf("size %0d access answered OKAY", size));
    end
    for (int word = REG_MODE; word <= REG_ID; word++)
      csr_check(12'(word * 4));

    // back-to-back transfers, some to another slave, every one checked
    for (int round = 0; round < 6; round++) begin
      transfer_t transfers [$];
      int        events    [$];
      ids.delete();
      for (int index = 0; index < 8; index++) begin
        transfer_t transfer;
        transfer     = word_transfer(chance(40), 12'(($urandom_range(9)) * 4), $urandom);
        transfer.gap = '0;
        if (chance(30))
          transfer.kind = 2'(KIND_OTHER);
        transfers.push_back(transfer);
        events.push_back(transfer.write && transfer.kind == KIND_DUT
                         ? csr_write_event(transfer.address, transfer.data) : -1);
        ids.push_back(ahb_start(transfer));
      end
      foreach (ids[index]) begin
        ahb_wait(ids[index]);
        csr_settle(events[index], ids[index]);
      end
      foreach (ids[index]) begin
        int first;
        int last;
        if (transfers[index].kind != KIND_DUT)
          continue;
        if (ahb_status[ids[index]] != AHB_DONE || ahb_error[ids[index]])
          fail($sformatf("back-to-back access to %h: status %0d error %0d",
                         transfers[index].address, ahb_status[ids[index]], ahb_error[ids[index]]));
        else if (!transfers[index].write) begin
          access_window(ids[index], first, last);
          check_read(transfers[index].address, ahb_read[ids[index]], first, last);
        end
      end
    end
    csr_write(12'h000, 32'h0000_0000);
    csr_write(12'h004, 32'h0000_0000);
    if (other_transfers == 0)
      fail("no transfer to another slave was made");

    // counters, flags and traps under traffic
    knob_dependent_pct = 30;
    knob_store_pct     = 30;
    plan_file(FILE_EDGE, 120, 1, 0);
    plan_file(FILE_SPECIAL, 80, 1, 0);
    plan_file(FILE_RANDOM, 80, 1, 0);
    plan.shuffle();
    csr_write(12'h00c, 32'hffff_fffa);
    csr_write(12'h004, 32'h0000_0005);
    for (int step = 0; step < 14; step++) begin
      wait_cycles($urandom_range(20, 60));
      case (step % 7)
        0: csr_write(12'h004, $urandom);
        1: csr_check(12'h008);
        2: csr_write(12'h008, 32'($urandom_range(15)));
        3: csr_check(12'h00c);
        4: csr_write(12'(($urandom_range(REG_MUL_COUNT, REG_TRAP_COUNT)) * 4), $urandom);
        5: csr_check(12'h018);
        default: csr_check(12'(($urandom_range(REG_MUL_COUNT, REG_TRAP_COUNT)) * 4));
      endcase
    end
    wait_idle(30000);
    csr_check(12'h008);
    csr_write(12'h008, 32'h0000_000f);
    csr_check(12'h008);
    for (int word = REG_MUL_COUNT; word <= REG_TRAP_COUNT; word++)
      csr_check(12'(word * 4));

    // every counter written just below the wrap, then counting through it
    csr_write(12'h004, 32'h0000_000f);
    for (int word = REG_MUL_COUNT; word <= REG_TRAP_COUNT; word++) begin
      csr_write(12'(word * 4), counter_seeds[word - REG_MUL_COUNT]);
      csr_check(12'(word * 4));
    end
    knob_store_pct = 40;
    plan_file(FILE_RANDOM, 30, 1, 0);
    wait_idle(30000);
    for (int word = REG_MUL_COUNT; word <= REG_TRAP_COUNT; word++) begin
      csr_read(12'(word * 4), data);
      if (data >= counter_seeds[word - REG_MUL_COUNT])
        fail($sformatf("counter at %h reads %h, it did not wrap from %h", word * 4, data,
                       counter_seeds[word - REG_MUL_COUNT]));
    end
    csr_write(12'h004, 32'h0000_0000);

    // MODE written while multiplies are in flight
    knob_rm_policy = RM_DYNAMIC;
    csr_write(12'h000, 32'h0000_0004);
    plan_siblings(3'd4, 3'd3, 40);
    wait_cycles(25);
    csr_write(12'h000, 32'h0000_0003);
    wait_cycles(15);
    csr_write(12'h000, 32'h0000_0004);
    wait_idle(30000);
    knob_rm_policy = RM_DIRECT;
    plan_file(FILE_RANDOM, 40, 1, 1);
    wait_cycles(20);
    csr_write(12'h000, 32'h0000_0006);
    wait_cycles(20);
    csr_write(12'h000, 32'h0000_0000);
    wait_idle(30000);
    csr_read(12'h000, data);
  endtask

  // ==========================================================================
  // Core reset alone
  // ==========================================================================

  int reset_errors    = 0;
  int reset_okays     = 0;
  int reset_performed = 0;

  // A write pending while rst_n pulses may be performed before the reset
  // (then cleared by it), after it, or refused with ERROR; never twice and
  // never behind an ERROR.
  task automatic pulse_during_write(input int length, input int delay, input int word);
    logic [31:0] value;
    logic [31:0] data;
    int          id;
    int          read_id;
    int          first;
    int          last;
    real         reset_time;
    real         performed_by;
    bit          performed_before;
    value = word == REG_STORE_COUNT ? 32'h0000_1234 + 32'(delay) : (word == REG_MODE ? 32'h0000_0105 : 32'h0000_000a);
    id    = ahb_start(word_transfer(1, 12'(word * 4), value));
    while (ahb_status[id] == AHB_QUEUED)
      @(negedge clk);

    // The clk side performs the write at most three clk periods after its
    // request rises, so a reset whose first edge comes later cannot stop it.
    performed_by = crossing_limit(ahb_accept_time[id]) - 4.0 * fabric_period;
    wait_cycles(delay);
    reset_request      = length;
    reset_with_traffic = 0;
    while (reset_request > 0)
      @(negedge clk);
    ahb_wait(id);
    wait_cycles(length + 8);
    reset_time = cycle_end_time[reset_start];

    read_id = ahb_start(word_transfer(0, 12'(word * 4), '0));
    ahb_wait(read_id);
    data = ahb_read[read_id];
    if (ahb_status[read_id] != AHB_DONE || ahb_error[read_id])
      fail($sformatf("read after a %0d-cycle rst_n pulse failed", length));
    if (ahb_status[id] != AHB_DONE)
      fail($sformatf("write pending at a %0d-cycle rst_n pulse got no response", length));
    if (ahb_error[id])
      reset_errors++;
    else
      reset_okays++;
    performed_before = ahb_done_time[id] < reset_time
                    || reset_time > ahb_accept_time[id] + 2.0 * fabric_period + 5.0 * clock_period;
    if (data != 0 && data != csr_mask(word, value))
      fail($sformatf("register %h holds %h after a pulse, expected 0 or %h", word * 4, data,
                     csr_mask(word, value)));
    else if (ahb_error[id] && data != 0)
      fail($sformatf("write to %h took effect behind an ERROR (pulse %0d, delay %0d)", word * 4,
                     length, delay));
    else if (performed_before && data != 0)
      fail($sformatf("write to %h performed again after a %0d-cycle pulse (delay %0d)", word * 4,
                     length, delay));
    if (reset_time > performed_by) begin
      reset_performed++;
      if (ahb_error[id])
        fail($sformatf("write to %h performed before a %0d-cycle rst_n pulse answered ERROR (delay %0d)",
                       word * 4, length, delay));
    end
    access_window(read_id, first, last);
    csr_resync(12'(word * 4), data, first, last);
  endtask

  // A write that starts while rst_n is low is refused with ERROR and has no
  // effect, or is performed once the reset has ended.
  task automatic write_during_reset(input int length, input int word);
    logic [31:0] value;
    logic [31:0] data;
    int          id;
    int          read_id;
    int          first;
    int          last;
    value              = word == REG_MODE ? 32'h0000_0103 : 32'h0000_0006;
    reset_with_traffic = 0;
    reset_request      = length;
    while (reset_request > 0)
      @(negedge clk);
    wait_cycles(1);
    id = ahb_start(word_transfer(1, 12'(word * 4), value));
    ahb_wait(id);
    wait_cycles(length + 8);
    read_id = ahb_start(word_transfer(0, 12'(word * 4), '0));
    ahb_wait(read_id);
    data = ahb_read[read_id];
    if (ahb_error[id])
      reset_errors++;
    else
      reset_okays++;
    if (ahb_status[id] != AHB_DONE || ahb_status[read_id] != AHB_DONE || ahb_error[read_id])
      fail($sformatf("access during a %0d-cycle rst_n not answered", length));
    else if (ahb_error[id] ? data != 0 : data != csr_mask(word, value))
      fail($sformatf("write to %h during rst_n answered %s, register holds %h", word * 4,
                     ahb_error[id] ? "ERROR" : "OKAY", data));
    access_window(read_id, first, last);
    csr_resync(12'(word * 4), data, first, last);
  endtask

  // Start of a core reset in traffic
  localparam int RESET_TRAFFIC        = 0;
  localparam int RESET_AFTER_MULTIPLY = 1;
  localparam int RESET_KEPT_WAKE      = 2;

  // The first operation after the reset is a multiply of ONE by ONE, whose
  // sources are written, so it shows whether a multiply granted just before
  // the reset still holds the multiplier. A reset started on a kept wakeup
  // falls while an issue waits with a wakeup of an unready source, and the
  // issue must be accepted after the reset with that wakeup applied.
  task automatic reset_mid_traffic(input int length, input int start_on);
    int saved [$];
    int waited;
    int kept_before;
    reset_with_traffic   = start_on == RESET_TRAFFIC;
    reset_after_multiply = start_on == RESET_AFTER_MULTIPLY;
    reset_on_kept_wake   = start_on == RESET_KEPT_WAKE;
    reset_request        = length;
    kept_before          = held_wakes_seen;
    waited               = 0;
    while (reset_request > 0 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (reset_request > 0) begin
      case (start_on)
        RESET_TRAFFIC:   fail("no cycle found for a core reset with a load and an issue in its first cycle");
        RESET_KEPT_WAKE: fail("no cycle found for a core reset under an issue with a kept wakeup");
        default:         fail("no cycle found for a core reset after a multiply grant");
      endcase
      reset_request      = 0;
      reset_on_kept_wake = 0;
      return;
    end
    saved = plan;
    plan.delete();
    while (reset_hold > 0 || cycle < reset_end)
      @(negedge clk);
    reset_with_traffic   = 0;
    reset_after_multiply = 0;
    reset_on_kept_wake   = 0;
    push_copy(one_register);
    plan           = saved;
    knob_load_pct  = 100;
    knob_issue_pct = 100;
    knob_group_pct = 0;
    plan_file(FILE_RANDOM, 40, 1, 1);
    wait_cycles(4);
    if (start_on == RESET_TRAFFIC && (!reset_issue_taken || !reset_load_taken))
      fail($sformatf("issue %0d and load %0d not accepted in the first reset cycle",
                     reset_issue_taken, reset_load_taken));
    if (start_on == RESET_KEPT_WAKE && held_wakes_seen == kept_before)
      fail("issue held through the core reset not accepted with its kept wakeup");
    if (first_issue_after != reset_end + 1 || first_load_after != reset_end + 1)
      fail($sformatf("first issue in %0d and load in %0d after the reset, expected %0d",
                     first_issue_after, first_load_after, reset_end + 1));
    wait_idle(30000);
    if (reset_load_tag >= 0) begin
      push_store(reset_load_tag);
      wait_idle(30000);
      register_fixed[reset_load_tag] = 0;
      reset_load_tag = -1;
    end
  endtask

  // ==========================================================================
  // Core reset under a held issue
  // ==========================================================================

  // Cycles counted from the first of eight stores that fill the queue and
  // never become eligible. The multiply waits behind them from cycle 10,
  // and rst_n is low in cycles 17 and 18.
  localparam logic [7:0] HELD_SOURCE  = 8'd100;
  localparam logic [7:0] HELD_BLOCKER = 8'd101;
  localparam logic [7:0] HELD_TARGET  = 8'd200;
  localparam int         HELD_IDLE    = 9;
  localparam int         HELD_ISSUE   = 10;
  localparam int         HELD_WAKE    = 13;
  localparam int         HELD_RESET   = 17;
  localparam int         HELD_ACCEPT  = 20;
  localparam int         HELD_GRANT   = 21;

  // A square that rounds under code 0
  function automatic int held_vector();
    for (int index = 0; index < FILES * FILE_LINES; index++) begin
      int match;
      if (vectors[index][135] || vector_a(index) != vector_b(index))
        continue;
      match = vector_for_code(index, 3'd0);
      if (match >= 0 && vector_flags(match) == 4'b0001)
        return match;
    end
    return -1;
  endfunction

  task automatic held_store(input int index);
    iss_valid       = 1'b1;
    iss_op          = 1'b1;
    iss_rm          = 3'd0;
    iss_dst         = 8'(index);
    iss_src_a       = HELD_BLOCKER;
    iss_src_b       = 8'd0;
    iss_src_a_ready = 1'b0;
    iss_src_b_ready = 1'b0;
    iss_store_id    = 6'(index);
  endtask

  task automatic held_multiply();
    iss_valid       = 1'b1;
    iss_op          = 1'b0;
    iss_rm          = 3'd0;
    iss_dst         = HELD_TARGET;
    iss_src_a       = HELD_SOURCE;
    iss_src_b       = HELD_SOURCE;
    iss_src_a_ready = 1'b0;
    iss_src_b_ready = 1'b0;
    iss_store_id    = 6'd0;
  endtask

  // The only wakeup of the source comes in cycle wake, while the multiply
  // waits. It must be granted in the cycle after its acceptance at the end
  // of the reset, and nothing else is granted. The model stands aside, and
  // the ports are driven and checked here cycle by cycle.
  task automatic held_issue_through_reset(input int wake);
    int           vector;
    int           start;
    int           write;
    int           loaded;
    int           stores;
    int           accept;
    int           grant;
    int           waited;
    bit           issue_expected;
    bit           load_expected;
    logic [127:0] written;

    wait_idle(30000);
    vector = held_vector();
    if (vector < 0) begin
      fail("no vector line squares an operand with an inexact result under code 0");
      return;
    end
    if (one_register == HELD_SOURCE || one_register == HELD_BLOCKER || one_register == HELD_TARGET) begin
      fail($sformatf("register %0d of the held-issue case holds the bench's ONE", one_register));
      return;
    end
    write = HELD_GRANT + latency;

    @(negedge clk);
    directed_on = 1;
    capture_idle_inputs();

    // source written by a load
    ld_valid = 1'b1;
    ld_tag   = HELD_SOURCE;
    ld_data  = vector_a(vector);
    waited   = 0;
    while (!ld_ready && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (!ld_ready)
      fail($sformatf("held issue: load of register %0d not accepted", HELD_SOURCE));
    loaded = cycle + 1;
    @(negedge clk);
    ld_valid = 1'b0;
    wait_cycles(4);

    start  = cycle;
    stores = 0;
    accept = NO_CYCLE;
    grant  = NO_CYCLE;
    for (int step = 0; step <= write + 3; step++) begin

      // inputs
      rst_n    = step != HELD_RESET && step != HELD_RESET + 1;
      wk_valid = step == wake;
      wk_tag   = step == wake ? HELD_SOURCE : 8'd0;
      if (step < HELD_IDLE && stores < QUEUE_DEPTH)
        held_store(stores);
      else if (step >= HELD_ISSUE && accept == NO_CYCLE)
        held_multiply();
      else
        iss_valid = 1'b0;

      // outputs
      issue_expected = step < QUEUE_DEPTH || step >= HELD_ACCEPT;
      load_expected  = step != HELD_RESET + 1 && step != HELD_RESET + 2 && step != write - 1;
      if (iss_ready !== issue_expected)
        fail($sformatf("held issue, cycle %0d: iss_ready %0d, expected %0d", step, iss_ready,
                       issue_expected));
      if (ld_ready !== load_expected)
        fail($sformatf("held issue, cycle %0d: ld_ready %0d, expected %0d", step, ld_ready,
                       load_expected));
      if (gnt_valid !== (step == HELD_GRANT + 1)
          || (gnt_valid && (gnt_op !== 1'b0 || gnt_dst !== HELD_TARGET)))
        fail($sformatf("held issue, cycle %0d: gnt_valid %0d op %0d dst %0d, expected the multiply to register %0d in cycle %0d only",
                       step, gnt_valid, gnt_op, gnt_dst, HELD_TARGET, HELD_GRANT + 1));
      if (st_valid !== 1'b0)
        fail($sformatf("held issue, cycle %0d: st_valid with no store eligible", step));
      if (res_valid !== (step == write))
        fail($sformatf("held issue, cycle %0d: res_valid %0d, expected %0d", step, res_valid,
                       step == write));
      else if (res_valid && (res_tag !== HELD_TARGET || res_data !== vector_result(vector)
                             || res_flags !== vector_flags(vector) || res_trap !== 1'b0))
        fail($sformatf("held issue: result tag %0d data %h flags %b trap %0d, expected tag %0d data %h flags %b trap 0",
                       res_tag, res_data, res_flags, res_trap, HELD_TARGET,
                       vector_result(vector), vector_flags(vector)));

      if (iss_valid && iss_ready) begin
        if (iss_op)
          stores++;
        else
          accept = step;
      end
      if (gnt_valid && !gnt_op && gnt_dst === HELD_TARGET)
        grant = start + step - 1;
      if (res_valid && res_tag === HELD_TARGET)
        written = res_data;
      @(negedge clk);
    end
    if (stores != QUEUE_DEPTH || accept != HELD_ACCEPT)
      fail($sformatf("held issue: %0d stores accepted, multiply accepted in cycle %0d, expected %0d and %0d",
                     stores, accept, QUEUE_DEPTH, HELD_ACCEPT));

    // A multiply left waiting gets a second wakeup, so that the run goes on.
    capture_idle_inputs();
    if (accept != NO_CYCLE && grant == NO_CYCLE) begin
      wk_valid = 1'b1;
      wk_tag   = HELD_SOURCE;
      @(negedge clk);
      wk_valid = 1'b0;
      for (waited = 0; waited < latency + 8; waited++) begin
        if (gnt_valid && !gnt_op && gnt_dst === HELD_TARGET)
          grant = cycle - 1;
        if (res_valid && res_tag === HELD_TARGET)
          written = res_data;
        @(negedge clk);
      end
    end
    wait_cycles(4);

    // model brought up to date
    register_value[HELD_SOURCE] = vector_a(vector);
    register_known[HELD_SOURCE] = 1;
    register_seen[HELD_SOURCE]  = loaded;
    register_write[HELD_SOURCE] = loaded;
    csr_reset_event(start + HELD_RESET);
    csr_reset_event(start + HELD_RESET + 1);
    if (grant != NO_CYCLE) begin
      register_value[HELD_TARGET] = written;
      register_known[HELD_TARGET] = 1;
      register_seen[HELD_TARGET]  = grant + latency;
      register_write[HELD_TARGET] = grant + latency;
      earlier_multiply            = last_multiply;
      last_multiply               = grant;
    end
    expect_issue_ready[cycle % RING] = 1;
    expect_load_ready[cycle % RING]  = 1;
    outputs_known = 0;
    last_progress = cycle;
    directed_on   = 0;
    wait_cycles(2);
  endtask

  // ==========================================================================
  // AHB access in a long core reset
  // ==========================================================================

  localparam int          LONG_RESET        = 3000;
  localparam int          LONG_RESET_ACCESS = 14;
  localparam logic [31:0] LONG_RESET_MODE   = 32'h0000_0104;

  function automatic real cycle_end(input int t);
    return (t + 0.5) * clock_period;
  endfunction

  function automatic real fabric_edge(input int h);
    return clear_of_core_edges(0.7071 * clock_period + h * fabric_period);
  endfunction

  function automatic int wait_states(input int id);
    int cycles;
    cycles = int'((ahb_done_time[id] - ahb_accept_time[id]) / fabric_period);
    return cycles - (ahb_error[id] ? 2 : 1);
  endfunction

  // An access that reaches the clk side in rst_n is answered ERROR with the
  // wait states of any word access, since the previous acknowledge has been
  // seen low, and is not performed.
  task automatic answered_in_reset(input int id, input string what, input int limit);
    if (ahb_status[id] != AHB_DONE || !ahb_error[id]) begin
      fail($sformatf("%s in rst_n: status %0d error %0d, expected ERROR", what, ahb_status[id],
                     ahb_error[id]));
      return;
    end
    if (cycle_after_time(ahb_done_time[id]) >= reset_start + LONG_RESET)
      fail($sformatf("%s answered after rst_n rose", what));
    else if (wait_states(id) > limit)
      fail($sformatf("%s in rst_n answered ERROR after %0d wait states, at most %0d expected", what,
                     wait_states(id), limit));
    $display("  %s in rst_n answered ERROR after %0d wait states", what, wait_states(id));
  endtask

  // The reset starts where an hclk edge samples a read of ID in its 15th
  // cycle. A write of MODE follows in the same reset, and MODE must read 0
  // after it.
  task automatic access_in_long_reset();
    transfer_t   read_transfer;
    transfer_t   write_transfer;
    int          sample_edge;
    int          read_id;
    int          write_id;
    int          write_index;
    int          limit;
    logic [31:0] mode;

    wait_idle(30000);
    while (ahb_queue.size() > 0 || address_valid || data_valid)
      @(negedge clk);
    wait_fabric_cycles(4);
    limit = int'($floor(3.0 * clock_period / fabric_period)) + 4;

    // reset start, from the next cycle
    sample_edge = -1;
    while (sample_edge < 0) begin
      @(negedge clk);
      for (int h = hcycle + 2; h < hcycle + 12; h++)
        if (fabric_edge(h) > cycle_end(cycle + LONG_RESET_ACCESS)
            && fabric_edge(h) < cycle_end(cycle + LONG_RESET_ACCESS + 1))
          sample_edge = h;
    end
    reset_with_traffic   = 0;
    reset_after_multiply = 0;
    reset_request        = LONG_RESET;

    // read of ID, popped one hclk edge ahead of its sampling edge
    while (hcycle < sample_edge - 1)
      @(negedge clk);
    read_transfer       = word_transfer(0, 12'h01c, '0);
    read_transfer.trans = 2'b10;
    read_transfer.gap   = '0;
    read_id             = ahb_start(read_transfer);
    ahb_wait(read_id);
    if (ahb_accept_cycle[read_id] != sample_edge
        || cycle_after_time(ahb_accept_time[read_id]) != reset_start + LONG_RESET_ACCESS)
      fail($sformatf("bench took the read of ID in cycle %0d of rst_n, expected %0d",
                     cycle_after_time(ahb_accept_time[read_id]) - reset_start + 1,
                     LONG_RESET_ACCESS + 1));
    answered_in_reset(read_id, "read of ID", limit);

    // write of MODE, refused
    wait_fabric_cycles(4);
    write_transfer       = word_transfer(1, 12'h000, LONG_RESET_MODE);
    write_transfer.trans = 2'b10;
    write_transfer.gap   = '0;
    write_index          = csr_write_event(12'h000, LONG_RESET_MODE);
    write_id             = ahb_start(write_transfer);
    ahb_wait(write_id);
    csr_settle(write_index, write_id);
    answered_in_reset(write_id, "write of MODE", limit);

    // first access after the reset
    while (reset_hold > 0 || cycle < reset_end + 2)
      @(negedge clk);
    csr_read(12'h000, mode);
    if (mode !== 32'd0)
      fail($sformatf("MODE reads %h after the reset, its write in rst_n took effect", mode));
  endtask

  task automatic test_core_reset();
    knob_dependent_pct = 30;
    knob_store_pct     = 30;
    csr_write(12'h000, 32'h0000_0005);
    csr_write(12'h004, 32'h0000_0003);
    csr_write(12'h014, 32'h0000_0100);

    plan_file(FILE_RANDOM, 200, 1, 1);
    plan_file(FILE_EDGE, 60, 1, 1);
    plan.shuffle();
    wait_cycles(300);
    reset_mid_traffic(3, RESET_TRAFFIC);
    for (int word = REG_MODE; word <= REG_ID; word++)
      csr_check(12'(word * 4));

    knob_dependent_pct = 10;
    knob_store_pct     = 20;
    knob_load_pct      = 50;
    plan_file(FILE_SPECIAL, 100, 1, 1);
    wait_cycles(60);
    reset_mid_traffic(1, RESET_AFTER_MULTIPLY);
    knob_load_pct = 50;
    plan_file(FILE_RANDOM, 100, 1, 1);
    wait_cycles(60);
    reset_mid_traffic(2, RESET_AFTER_MULTIPLY);
    wait_idle(30000);

    // Issues wait behind a full queue for wakeups, with no ready bits
    // folded in, until one is held with a wakeup kept for it.
    for (int length = 2; length >= 1; length--) begin
      knob_load_pct      = 50;
      knob_ready_pct     = 0;
      knob_fold_pct      = 0;
      knob_dependent_pct = 60;
      knob_group_pct     = 50;
      knob_repeat        = 2;
      plan_file(length == 2 ? FILE_RANDOM : FILE_EDGE, 100, 1, 1);
      wait_cycles(40);
      reset_mid_traffic(length, RESET_KEPT_WAKE);
    end
    wait_idle(30000);
    $display("  %0d issues held through a core reset, %0d of them accepted with a wakeup kept across it",
             held_resets_seen, held_wakes_seen);
    default_knobs();

    write_during_reset(12, REG_MODE);
    write_during_reset(30, REG_TRAP_EN);
    for (int length = 1; length <= 4; length = length * 2)
      for (int delay = 0; delay < 12; delay++)
        pulse_during_write(length, delay, (delay % 3 == 0) ? REG_MODE
                           : (delay % 3 == 1 ? REG_TRAP_EN : REG_STORE_COUNT));
    if (reset_errors == 0 || reset_okays == 0)
      fail($sformatf("writes across a core reset answered ERROR %0d times and OKAY %0d times",
                     reset_errors, reset_okays));
    if (reset_performed == 0)
      fail("no write was performed before a core reset and answered after it");

    // held issue, woken before the reset and in it
    held_issue_through_reset(HELD_WAKE);
    held_issue_through_reset(HELD_RESET);

    access_in_long_reset();
    csr_write(12'h000, 32'h0000_0000);
  endtask

  // ==========================================================================
  // Fabric reset alone
  // ==========================================================================

  localparam logic [31:0] FABRIC_MODE = 32'h0000_0002;

  int cut_accesses      = 0;
  int answered_accesses = 0;
  int in_flight_cuts    = 0;
  bit phase_seen [4];

  // An access cut by hresetn, and a read of MODE in the first cycle after
  // the reset. A cut read of ID or TRAP_EN, or the response of a cut write
  // of TRAP_EN, never holds the MODE value, so a read completed by the
  // old acknowledge is caught.
  task automatic cut_access(input int length, input int delay, input bit write,
                            input logic [11:0] address);
    int          id;
    int          read_id;
    int          enable_index;
    real         request_time;
    real         reset_time;
    string       kind;
    logic [31:0] value;
    kind  = "read";
    if (write)
      kind = "write";
    value = 32'($urandom_range(15));
    if (value == FABRIC_MODE)
      value = 32'h0000_000c;
    enable_index = write ? csr_write_event(12'h004, value) : -1;
    id           = ahb_start(word_transfer(write, write ? 12'h004 : address, value));
    while (ahb_status[id] == AHB_QUEUED)
      @(negedge hclk);
    wait_fabric_cycles(delay);
    fabric_reset_request = length;
    read_id = ahb_start(word_transfer(0, 12'h000, '0));
    ahb_queue[ahb_queue.size() - 1].gap = '0;
    ahb_wait(id);
    ahb_wait(read_id);
    csr_settle(enable_index, id);
    if (ahb_status[id] == AHB_DROPPED)
      cut_accesses++;
    else
      answered_accesses++;

    // The request rises one hclk edge after acceptance, and the clk side
    // may still perform it up to three clk periods later. A reset edge
    // inside that time leaves its acknowledge in flight.
    request_time = fabric_edge_time[ahb_accept_cycle[id] + 1];
    reset_time   = fabric_edge_time[fabric_reset_start];
    if (ahb_status[id] == AHB_DROPPED && length == 1 && reset_time > request_time
        && reset_time < request_time + 3.0 * clock_period) begin
      int  next_edge;
      real phase;
      in_flight_cuts++;
      next_edge = cycle_after_time(request_time);
      phase     = (cycle_end_time[next_edge] - request_time) / clock_period;
      if (!write)
        phase_seen[phase >= 1.0 ? 3 : int'($floor(phase * 4.0))] = 1;
    end

    if (ahb_status[read_id] != AHB_DONE || ahb_error[read_id])
      fail($sformatf("read after a %0d-cycle hresetn failed", length));
    else begin
      int first;
      int last;
      int errors_before;
      errors_before = error_count;
      access_window(read_id, first, last);
      check_read(12'h000, ahb_read[read_id], first, last);
      if (error_count > errors_before)
        $display("  read of MODE in the first cycle after a %0d-cycle hresetn, %0d hclk cycles into the %0s of %h (status %0d), reset edge %0.3f ns after its request",
                 length, delay, kind, write ? 12'h004 : address, ahb_status[id],
                 reset_time - request_time);
      if (ahb_accept_cycle[read_id] != fabric_reset_end)
        fail($sformatf("read after hresetn accepted in hclk cycle %0d, expected %0d",
                       ahb_accept_cycle[read_id], fabric_reset_end));
    end

    // TRAP_EN known again
    if (enable_index >= 0) begin
      logic [31:0] data;
      int          sync_id;
      int          first;
      int          last;
      sync_id = ahb_start(word_transfer(0, 12'h004, '0));
      ahb_wait(sync_id);
      data = ahb_read[sync_id];
      access_window(sync_id, first, last);
      check_read(12'h004, data, first, last);
      csr_resync(12'h004, data, first, last);
    end
  endtask

  task automatic test_fabric_reset();
    logic [31:0] old_enable;
    int          attempt;
    knob_dependent_pct = 30;
    knob_store_pct     = 30;
    csr_write(12'h000, FABRIC_MODE);
    csr_write(12'h004, 32'h0000_0009);
    plan_file(FILE_RANDOM, 300, 1, 1);
    plan_file(FILE_EDGE, 60, 1, 1);
    plan.shuffle();
    wait_cycles(60);

    // reset lengths and delays, reads and writes
    for (int length = 1; length <= 3; length++)
      for (int delay = 0; delay < 8; delay++)
        for (int kind = 0; kind < 2; kind++)
          cut_access(length, delay, kind == 1, (delay + length) % 2 == 0 ? 12'h01c : 12'h004);
    if (cut_accesses == 0 || answered_accesses == 0)
      fail($sformatf("fabric resets cut %0d accesses and followed %0d answered ones",
                     cut_accesses, answered_accesses));

    // One-cycle resets on the first edge after the request, until a cut
    // read's request has met every quarter of the clk period. A cut can leave its
    // acknowledge in flight only when hclk is faster than three clk periods.
    attempt = 0;
    while (attempt < 48 && !(phase_seen[0] && phase_seen[1] && phase_seen[2] && phase_seen[3])) begin
      wait_cycles(attempt % 3);
      cut_access(1, 0, attempt % 4 == 3, attempt % 2 == 0 ? 12'h01c : 12'h004);
      attempt++;
    end
    $display("  %0d one-cycle resets cut an access with its acknowledge in flight, phases %0d%0d%0d%0d",
             in_flight_cuts, phase_seen[0], phase_seen[1], phase_seen[2], phase_seen[3]);
    if (fabric_period < 3.0 * clock_period
        && !(phase_seen[0] && phase_seen[1] && phase_seen[2] && phase_seen[3]))
      fail($sformatf("one-cycle resets cut an access in flight at phases %0d%0d%0d%0d only",
                     phase_seen[0], phase_seen[1], phase_seen[2], phase_seen[3]));

    // transfers offered during a long fabric reset are not accepted
    csr_read(12'h004, old_enable);
    begin
      transfer_t transfer;
      int        id;
      transfer          = word_transfer(1, 12'h004, ~old_enable);
      transfer.in_reset = 1;
      transfer.gap      = '0;
      fabric_reset_request = 4;
      wait_fabric_cycles(1);
      id = ahb_start(transfer);
      ahb_wait(id);
      if (ahb_status[id] != AHB_REFUSED)
        fail("transfer offered in fabric reset was not refused");
    end
    wait_fabric_cycles(6);
    for (int word = REG_MODE; word <= REG_ID; word++)
      csr_check(12'(word * 4));
    wait_idle(30000);
    csr_write(12'h000, 32'h0000_0000);
  endtask

  // ==========================================================================
  // Capture with the clock gates open
  // ==========================================================================

  // scan_mode high with scan_en low is scan capture on the functional
  // clocks. Every clock gate is then open, so each gated register loads in
  // every cycle, and each check below needs a register whose enable is low
  // and whose D input differs from its contents. A multiply whose valid
  // bits a core reset cleared as it entered the normalizer is still carried
  // to res_data, the queue payload takes the issue fields without an
  // allocation, the datapath drains to a zero coefficient after a finite
  // multiply and after a multiply of two NaNs, the counters count every
  // cycle, and the AHB crossing takes its response and write data in every
  // cycle. The phase runs last, because it leaves the register file, the
  // counters and MODE outside the model. It keeps the bench's clock period,
  // since a simulation without delays does not depend on it.

  localparam logic [7:0] CAPTURE_SOURCE_A = 8'd250;
  localparam logic [7:0] CAPTURE_SOURCE_B = 8'd251;
  localparam logic [7:0] CAPTURE_TARGET   = 8'd252;
  localparam logic [7:0] CAPTURE_REPLACED = 8'd253;
  localparam logic [7:0] CAPTURE_FIRST    = 8'd240;

  task automatic capture_idle_inputs();
    iss_valid       = 1'b0;
    iss_op          = 1'b0;
    iss_rm          = 3'd0;
    iss_dst         = 8'd0;
    iss_src_a       = 8'd0;
    iss_src_b       = 8'd0;
    iss_src_a_ready = 1'b0;
    iss_src_b_ready = 1'b0;
    iss_store_id    = 6'd0;
    wk_valid        = 1'b0;
    wk_tag          = 8'd0;
    ld_valid        = 1'b0;
  endtask

  // Inputs change at the falling edge, and a handshake is taken when its
  // ready output is seen high there.
  task automatic capture_load(input logic [7:0] tag, input logic [127:0] data);
    int waited;
    ld_valid = 1'b1;
    ld_tag   = tag;
    ld_data  = data;
    waited   = 0;
    while (!ld_ready && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (!ld_ready)
      fail($sformatf("capture: load of register %0d not accepted", tag));
    @(negedge clk);
    ld_valid = 1'b0;
  endtask

  task automatic capture_issue(input logic [7:0] dst, input logic [2:0] code, input bit ready);
    int waited;
    iss_valid       = 1'b1;
    iss_op          = 1'b0;
    iss_rm          = code;
    iss_dst         = dst;
    iss_src_a       = CAPTURE_SOURCE_A;
    iss_src_b       = CAPTURE_SOURCE_B;
    iss_src_a_ready = ready;
    iss_src_b_ready = ready;
    waited          = 0;
    while (!iss_ready && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (!iss_ready)
      fail($sformatf("capture: issue to register %0d not accepted", dst));
    @(negedge clk);
    iss_valid = 1'b0;
  endtask

  // An exact product rounds alike under every code, which matters because
  // the rounding code travels beside the gated stages and is not held.
  function automatic int capture_vector();
    for (int line = 0; line < file_count[FILE_RANDOM]; line++) begin
      int index;
      index = FILE_RANDOM * FILE_LINES + line;
      if (vector_flags(index) == 4'd0 && vector_result(index) !== res_data)
        return index;
    end
    return -1;
  endfunction

  // Operands of 34 digits 1001...001 fill every group of the array, and the
  // two NaN payloads differ in their low groups
  localparam int           CAPTURE_FLUSH      = 40;
  localparam logic [127:0] CAPTURE_ONES       = {1'b0, 5'b01001, 12'h820, {11{10'd1}}};
  localparam logic [127:0] CAPTURE_ZERO       = {1'b0, 5'b01000, 12'h820, 110'd0};
  localparam logic [127:0] CAPTURE_NAN_A      = {1'b0, 5'b11111, 12'd0, 110'd1};
  localparam logic [127:0] CAPTURE_NAN_B      = {1'b0, 5'b11111, 12'd0, 100'd0, 10'd3};
  localparam logic [127:0] CAPTURE_NAN        = {1'b0, 5'b11111, 122'd0};
  localparam logic [31:0]  CAPTURE_FIRST_MODE = 32'h0000_0105;
  localparam logic [31:0]  CAPTURE_HELD_MODE  = 32'h0000_0002;

  task automatic capture_read(input int word, output logic [31:0] data);
    int id;
    id = ahb_start(word_transfer(0, 12'(word * 4), '0));
    ahb_wait(id);
    data = ahb_read[id];
    if (ahb_status[id] != AHB_DONE || ahb_error[id])
      fail($sformatf("capture: read of register %0d status %0d error %0d", word, ahb_status[id],
                     ahb_error[id]));
  endtask

  task automatic capture_counters(output logic [31:0] values [4]);
    for (int index = 0; index < 4; index++)
      capture_read(REG_MUL_COUNT + index, values[index]);
  endtask

  task automatic capture_multiply(input logic [127:0] a, input logic [127:0] b);
    int waited;
    capture_load(CAPTURE_SOURCE_A, a);
    capture_load(CAPTURE_SOURCE_B, b);
    wait_cycles(8);
    capture_issue(CAPTURE_TARGET, 3'd0, 1'b1);
    waited = 0;
    while (!(res_valid && res_tag === CAPTURE_TARGET) && waited < latency + 40) begin
      @(negedge clk);
      waited++;
    end
    if (!(res_valid && res_tag === CAPTURE_TARGET))
      fail("capture: no result of the multiply before a flush");
    wait_cycles(4);
  endtask

  task automatic capture_store(input logic [7:0] source, input logic [127:0] data);
    int waited;
    iss_valid       = 1'b1;
    iss_op          = 1'b1;
    iss_rm          = 3'd0;
    iss_dst         = 8'd0;
    iss_src_a       = source;
    iss_src_b       = source;
    iss_src_a_ready = 1'b1;
    iss_src_b_ready = 1'b1;
    iss_store_id    = 6'd9;
    waited          = 0;
    while (!iss_ready && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    capture_idle_inputs();
    waited = 0;
    while (!st_valid && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (!st_valid || st_data !== data)
      fail($sformatf("capture: store of register %0d gave valid %b data %h", source, st_valid, st_data));
    wait_cycles(4);
  endtask

  // No read is launched in the flush, so the operand registers take zero,
  // the column sums drain to zero and st_data takes zero. res_data must show
  // a zero coefficient under the class, sign and exponent that the array's
  // enabled result registers kept from the last multiply. A gate left shut
  // keeps that multiply's data in its bank, which reaches res_data as a
  // non-zero coefficient. For a NaN operand the array multiplies by one, so
  // the unpack registers of a multiply of two NaNs show the same way.
  task automatic capture_flush(input string after, input logic [127:0] expected);
    scan_mode = 1'b1;
    repeat (CAPTURE_FLUSH) begin
      @(negedge clk);
      if (res_valid !== 1'b0 || st_valid !== 1'b0 || gnt_valid !== 1'b0)
        fail($sformatf("capture: valid output in the flush after %s", after));
    end
    scan_mode = 1'b0;
    if (res_data !== expected)
      fail($sformatf("capture: res_data %h after the flush that followed %s, expected %h", res_data,
                     after, expected));
    if (st_data !== '0)
      fail($sformatf("capture: st_data %h after the flush that followed %s, expected zero", st_data,
                     after));
  endtask

  // While a read of the multiply counter waits for its handshake with the
  // gates open, the counter counts every cycle and the response register
  // takes it in every cycle. hrdata then trails the final count by five
  // cycles (one hclk cycle and two register stages). A response register
  // loaded only at the request would trail by eleven, so eight is the limit.
  localparam int CAPTURE_RESPONSE_LAG = 8;

  task automatic capture_response();
    logic [31:0] opening;
    logic [31:0] answered;
    logic [31:0] closing;
    int          start;
    int          open_cycles;
    int          id;
    capture_read(REG_MUL_COUNT, opening);
    @(negedge clk);
    start     = cycle;
    scan_mode = 1'b1;
    id        = ahb_start(word_transfer(0, 12'(REG_MUL_COUNT * 4), '0));
    ahb_wait(id);
    scan_mode   = 1'b0;
    open_cycles = cycle - start;
    answered    = ahb_read[id];
    capture_read(REG_MUL_COUNT, closing);
    if (closing - opening != 32'(open_cycles))
      fail($sformatf("capture: multiply count went from %0d to %0d over %0d cycles with the gates open",
                     opening, closing, open_cycles));
    if (answered > closing || answered + CAPTURE_RESPONSE_LAG < closing)
      fail($sformatf("capture: multiply count %0d read with the gates open, final count %0d", answered,
                     closing));
  endtask

  // A write right behind a read waits in HOLD until the read's acknowledge
  // has fallen. hwdata changes after the first data cycle, and the open
  // gate must take the new value in every hclk cycle up to the request.
  task automatic capture_write_data();
    transfer_t   read_transfer;
    transfer_t   write_transfer;
    int          read_id;
    int          write_id;
    logic [31:0] mode;
    read_transfer      = word_transfer(0, 12'(REG_MODE * 4), '0);
    write_transfer     = word_transfer(1, 12'(REG_MODE * 4), CAPTURE_FIRST_MODE);
    read_transfer.gap  = 4'd0;
    write_transfer.gap = 4'd0;
    capture_hwdata     = CAPTURE_HELD_MODE;
    capture_hwdata_on  = 1;
    scan_mode          = 1'b1;
    read_id            = ahb_start(read_transfer);
    write_id           = ahb_start(write_transfer);
    ahb_wait(write_id);
    scan_mode          = 1'b0;
    capture_hwdata_on  = 0;
    if (ahb_status[read_id] != AHB_DONE || ahb_status[write_id] != AHB_DONE || ahb_error[write_id])
      fail("capture: read and write of MODE with the gates open not both answered OKAY");
    capture_read(REG_MODE, mode);
    if (mode !== csr_mask(REG_MODE, CAPTURE_HELD_MODE))
      fail($sformatf("capture: MODE %h after a write with the gates open, expected %h of the held data",
                     mode, csr_mask(REG_MODE, CAPTURE_HELD_MODE)));
  endtask

  task automatic test_capture();
    int          vector;
    int          grant;
    int          found;
    int          grants;
    logic [127:0] held;
    logic [31:0] counts_before [4];
    logic [31:0] counts_after [4];

    wait_idle(30000);
    vector = capture_vector();
    if (vector < 0) begin
      fail("capture: no exact product in mul_random");
      return;
    end
    @(negedge clk);
    capture_on = 1;
    capture_idle_inputs();

    // multiply, cut by a core reset as it enters the normalizer
    capture_load(CAPTURE_SOURCE_A, vector_a(vector));
    capture_load(CAPTURE_SOURCE_B, vector_b(vector));
    wait_cycles(8);
    capture_issue(CAPTURE_TARGET, vector_code(vector), 1'b1);
    grant = NO_CYCLE;
    for (int waited = 0; waited < 40 && grant == NO_CYCLE; waited++) begin
      if (gnt_valid && !gnt_op)
        grant = cycle;
      else
        @(negedge clk);
    end
    if (grant == NO_CYCLE || gnt_dst !== CAPTURE_TARGET) begin
      fail("capture: multiply not granted");
      return;
    end
    while (cycle < grant + passes + 3)
      @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    held = res_data;
    wait_cycles(4);
    if (res_valid !== 1'b0 || res_data !== held)
      fail("capture: result written after its reset");

    // open the gates
    scan_mode = 1'b1;
    found     = NO_CYCLE;
    for (int waited = 0; waited < 16; waited++) begin
      @(negedge clk);
      if (res_valid !== 1'b0 || res_tag !== 8'd0 || res_flags !== 4'd0)
        fail("capture: result valid with the gates open");
      if (found == NO_CYCLE && res_data === vector_result(vector))
        found = waited;
    end
    scan_mode = 1'b0;
    if (found == NO_CYCLE)
      fail($sformatf("capture: res_data never took %h of mul_random line %0d after its valid was reset",
                     vector_result(vector), vector - FILE_RANDOM * FILE_LINES));

    // payload of a full queue, rewritten by the issue fields
    for (int entry = 0; entry < QUEUE_DEPTH; entry++)
      capture_issue(CAPTURE_FIRST + 8'(entry), 3'd0, 1'b0);
    if (iss_ready !== 1'b0)
      fail("capture: queue not full after eight issues");
    iss_dst      = CAPTURE_REPLACED;
    iss_src_a    = CAPTURE_SOURCE_A;
    iss_src_b    = CAPTURE_SOURCE_B;
    scan_mode    = 1'b1;
    wait_cycles(2);
    scan_mode    = 1'b0;
    capture_idle_inputs();
    wk_valid = 1'b1;
    wk_tag   = CAPTURE_SOURCE_A;
    @(negedge clk);
    wk_tag   = CAPTURE_SOURCE_B;
    @(negedge clk);
    wk_valid = 1'b0;
    grants   = 0;
    for (int waited = 0; waited < QUEUE_DEPTH * passes + 40; waited++) begin
      if (gnt_valid) begin
        grants++;
        if (gnt_op !== 1'b0 || gnt_dst !== CAPTURE_REPLACED)
          fail($sformatf("capture: grant op %0d dst %0d, expected the issue fields op 0 dst %0d",
                         gnt_op, gnt_dst, CAPTURE_REPLACED));
      end
      @(negedge clk);
    end
    if (grants != QUEUE_DEPTH)
      fail($sformatf("capture: %0d grants after the wakeup, expected %0d", grants, QUEUE_DEPTH));
    wait_cycles(latency + 4);

    // operand registers to res_data, st_data and the counters
    capture_multiply(CAPTURE_ONES, CAPTURE_ONES);
    capture_store(CAPTURE_SOURCE_A, CAPTURE_ONES);
    capture_counters(counts_before);
    capture_flush("a finite multiply", CAPTURE_ZERO);
    capture_counters(counts_after);
    for (int index = 0; index < 4; index++)
      if (counts_after[index] - counts_before[index] != 32'(CAPTURE_FLUSH))
        fail($sformatf("capture: counter %0d went from %0d to %0d over %0d cycles with the gates open",
                       REG_MUL_COUNT + index, counts_before[index], counts_after[index],
                       CAPTURE_FLUSH));

    // unpack registers
    capture_multiply(CAPTURE_NAN_A, CAPTURE_NAN_B);
    capture_flush("a multiply of two NaNs", CAPTURE_NAN);

    // response and write data registers of the crossing
    capture_response();
    capture_write_data();
    wait_cycles(4);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : sequencer
    power_up();
    calibrate();
    case (test_name)
      "workload":     test_workload();
      "random":       test_random();
      "special":      test_special();
      "rounding":     test_rounding();
      "backpressure": test_backpressure();
      "wakeup":       test_wakeup();
      "ahb":          test_ahb();
      "core_reset":   test_core_reset();
      "fabric_reset": test_fabric_reset();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    final_checks();
    if (test_name == "core_reset")
      test_capture();
    finish_run();
  end
