// ============================================================================
// dfu_tb_core.svh  Issue unit, load-store unit and core scoreboard
// ============================================================================

  // ==========================================================================
  // Types
  // ==========================================================================

  localparam int EXPECT_VECTOR = 0;
  localparam int EXPECT_COPY_A = 1;
  localparam int EXPECT_COPY_B = 2;

  localparam int RM_DIRECT   = 0;
  localparam int RM_DYNAMIC  = 1;
  localparam int RM_OVERRIDE = 2;
  localparam int RM_MIXED    = 3;

  typedef struct packed {
    logic        store;
    logic [2:0]  rm;
    logic [7:0]  dst;
    logic [7:0]  src_a;
    logic [7:0]  src_b;
    logic [5:0]  store_id;
    logic [1:0]  expect_kind;
    logic        woken_waiting;
    int          vector;
    int          serial;
  } operation_t;

  typedef struct packed {
    operation_t  operation;
    logic        ready_a;
    logic        ready_b;
  } entry_t;

  typedef struct packed {
    logic [7:0]   tag;
    logic [127:0] data;
    int           after;
  } load_t;

  typedef struct packed {
    logic         valid;
    logic         store;
    logic [7:0]   dst;
    logic         woken_waiting;
  } grant_t;

  typedef struct packed {
    logic         valid;
    logic [7:0]   tag;
    logic [1:0]   outcomes;
    logic [127:0] data_first;
    logic [3:0]   flags_first;
    logic [127:0] data_second;
    logic [3:0]   flags_second;
    logic [1:0]   kind;
    logic [7:0]   source;
    logic [2:0]   code;
    logic [7:0]   effective;
    int           vector;
    int           grant;
    int           serial;
  } result_t;

  typedef struct packed {
    logic         valid;
    logic [5:0]   id;
    logic [127:0] data;
    int           serial;
  } store_t;

  // ==========================================================================
  // State
  // ==========================================================================

  // calibration and modes
  bit           model_on          = 0;
  bit           checks_on         = 0;
  bit           directed_on       = 0;
  bit           released          = 0;
  int           release_cycle     = FAR_CYCLE;
  int           passes            = 0;
  int           latency           = 0;
  int           last_multiply     = NO_CYCLE;
  int           earlier_multiply  = NO_CYCLE;

  // register model
  logic [127:0] register_value    [256];
  bit           register_known    [256];
  bit           register_busy     [256];
  bit           register_fixed    [256];
  bit           register_open     [256];
  int           register_write    [256];
  int           register_seen     [256];
  bit           register_wake_due [256];
  int           register_wake_at  [256];
  int           register_readers  [256];
  int           one_register      = -1;

  // streams and queue model
  operation_t   issue_stream [$];
  load_t        load_stream  [$];
  entry_t       queue_model  [$];
  operation_t   offered;
  bit           offered_valid      = 0;
  load_t        offered_load;
  bit           offered_load_valid = 0;
  int           last_dispatched    = -1;
  bit           kept_wake_a        = 0;
  bit           kept_wake_b        = 0;
  bit           held_in_reset      = 0;
  bit           wake_kept_in_reset = 0;
  int           serial_next        = 0;
  int           load_write_cycle   = NO_CYCLE;
  logic [7:0]   load_write_tag;
  logic [127:0] load_write_data;
  bit           store_id_busy [64];

  // expectations by cycle
  grant_t       expect_grant        [RING];
  result_t      expect_result       [RING];
  store_t       expect_store        [RING];
  bit           expect_issue_ready  [RING];
  bit           expect_load_ready   [RING];
  grant_t       seen_grant          [RING];

  // counters seen at the ports, by cycle
  real          cycle_end_time [MAX_CYCLES];
  int           count_multiply [MAX_CYCLES];
  int           count_store    [MAX_CYCLES];
  int           count_load     [MAX_CYCLES];
  int           count_trap     [MAX_CYCLES];
  int           count_flag     [4][MAX_CYCLES];

  // knobs set by the tests
  int           knob_issue_pct     = 100;
  int           knob_load_pct      = 100;
  int           knob_ready_pct     = 50;
  int           knob_wake_delay    = 0;
  int           knob_race_pct      = 0;
  int           knob_dependent_pct = 0;
  int           knob_store_pct     = 0;
  int           knob_group_pct     = 0;
  int           knob_fanout_pct    = 0;
  int           knob_repeat        = 1;
  int           knob_fold_pct      = 50;
  bit           knob_wait_written  = 0;
  int           knob_rm_policy     = RM_DIRECT;
  int           plan [$];

  // core reset requests
  int           reset_request        = 0;
  bit           reset_with_traffic   = 0;
  bit           reset_after_multiply = 0;
  bit           reset_on_kept_wake   = 0;
  int           reset_hold           = 3;
  int           reset_start          = NO_CYCLE;
  int           reset_end            = NO_CYCLE;
  real          last_core_reset      = -1.0e9;
  int           reset_load_tag       = -1;
  int           first_issue_after    = NO_CYCLE;
  int           first_load_after     = NO_CYCLE;
  bit           reset_issue_taken    = 0;
  bit           reset_load_taken     = 0;

  // directed wakeups of one waiting issue
  localparam int WAKE_FIRST  = 0;
  localparam int WAKE_MIDDLE = 1;
  localparam int WAKE_LAST   = 2;

  bit           wake_blocked  [256];
  int           directed_serial      = -1;
  bit           directed_ready [2];
  int           directed_tag   [2]   = '{-1, -1};
  int           directed_when  [2];
  int           directed_waited      = 0;
  int           directed_wake_cycle  [2];
  int           directed_accept      = NO_CYCLE;

  // issue payload and outputs of the previous cycle
  bit           issue_waited         = 0;
  bit           outputs_known        = 0;
  bit           core_edge_before     = 0;
  logic [127:0] previous_res_data;
  logic [127:0] previous_st_data;
  logic [33:0]  issue_payload;
  logic [1:0]   issue_ready_bits;

  // calibration, workload figures and case counts
  int           calibration_grants  [$];
  int           calibration_results [$];
  logic [131:0] calibration_values  [$];
  bit           measuring           = 0;
  int           result_cycles       [$];
  int           longest_writeback   = 0;
  int           last_progress       = 0;
  int           races_seen          = 0;
  int           waiting_wakes_seen  = 0;
  int           held_resets_seen    = 0;
  int           held_wakes_seen     = 0;
  int           wake_in_write       = 0;
  int           queue_full_seen     = 0;
  int           pair_grants         = 0;
  int           loads_refused       = 0;

  // ==========================================================================
  // Small helpers
  // ==========================================================================

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic logic [127:0] random_wide();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic int count_between(input int which, input int first, input int last);
    int low;
    int high;
    if (last < first || last < 0)
      return 0;
    low  = first - 1;
    high = last >= cycle ? cycle - 1 : last;
    if (high < 0)
      return 0;
    case (which)
      0: return count_multiply[high] - (low < 0 ? 0 : count_multiply[low]);
      1: return count_store[high]    - (low < 0 ? 0 : count_store[low]);
      2: return count_load[high]     - (low < 0 ? 0 : count_load[low]);
      3: return count_trap[high]     - (low < 0 ? 0 : count_trap[low]);
      default: return count_flag[which - 4][high] - (low < 0 ? 0 : count_flag[which - 4][low]);
    endcase
  endfunction

  // ==========================================================================
  // Register allocation
  // ==========================================================================

  function automatic int free_registers();
    int total;
    total = 0;
    for (int tag = 0; tag < 256; tag++)
      if (!register_busy[tag] && !register_fixed[tag])
        total++;
    return total;
  endfunction

  function automatic int allocate_register();
    int start;
    start = $urandom_range(255);
    for (int step = 0; step < 256; step++) begin
      int tag;
      tag = (start + step) % 256;
      if (!register_busy[tag] && !register_fixed[tag] && !register_open[tag]
          && register_readers[tag] == 0 && !register_wake_due[tag]) begin
        register_busy[tag] = 1;
        register_open[tag] = 1;
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic void release_registers(input int now);
    for (int tag = 0; tag < 256; tag++)
      if (register_busy[tag] && !register_fixed[tag] && register_readers[tag] == 0
          && !register_open[tag] && register_write[tag] <= now && !register_wake_due[tag])
        register_busy[tag] = 0;
  endfunction

  // Held loads go once their consumers are dispatched, or at once when
  // consumers wait for written sources.
  function automatic bit load_gate_open(input load_t load);
    return load.after < 0 || last_dispatched >= load.after || knob_wait_written;
  endfunction

  function automatic int allocate_store_id();
    int start;
    start = $urandom_range(63);
    for (int step = 0; step < 64; step++)
      if (!store_id_busy[(start + step) % 64]) begin
        store_id_busy[(start + step) % 64] = 1;
        return (start + step) % 64;
      end
    return -1;
  endfunction

  // Wakeups go out no earlier than the write. A held wakeup waits for a
  // dependent operation to be dispatched in the same cycle.
  function automatic void schedule_wake(input int tag, input int write_cycle);
    register_open[tag]     = 0;
    register_write[tag]    = write_cycle;
    register_wake_due[tag] = 1;
    if (chance(knob_race_pct))
      register_wake_at[tag] = write_cycle + 40;
    else
      register_wake_at[tag] = write_cycle + $urandom_range(knob_wake_delay);
  endfunction

  function automatic void reset_register_model();
    for (int tag = 0; tag < 256; tag++) begin
      register_value[tag]    = '0;
      register_known[tag]    = 0;
      register_busy[tag]     = 0;
      register_fixed[tag]    = 0;
      register_open[tag]     = 0;
      register_write[tag]    = NO_CYCLE;
      register_seen[tag]     = NO_CYCLE;
      register_wake_due[tag] = 0;
      register_wake_at[tag]  = NO_CYCLE;
      register_readers[tag]  = 0;
      wake_blocked[tag]      = 0;
    end
    for (int id = 0; id < 64; id++)
      store_id_busy[id] = 0;
    for (int slot = 0; slot < RING; slot++) begin
      expect_grant[slot]       = '0;
      expect_result[slot]      = '0;
      expect_store[slot]       = '0;
      expect_issue_ready[slot] = 0;
      expect_load_ready[slot]  = 0;
      seen_grant[slot]         = '0;
    end
  endfunction

  // ==========================================================================
  // Job generation
  // ==========================================================================

  function automatic operation_t new_operation(input bit store, input int dst, input int src_a,
                                               input int src_b, input int expect_kind,
                                               input int vector);
    operation_t operation;
    operation             = '0;
    operation.store       = store;
    operation.dst         = dst[7:0];
    operation.src_a       = src_a[7:0];
    operation.src_b       = src_b[7:0];
    operation.expect_kind = expect_kind[1:0];
    operation.vector      = vector;
    operation.serial      = serial_next;
    operation.rm          = 3'($urandom_range(7));
    serial_next++;
    register_readers[src_a]++;
    if (!store)
      register_readers[src_b]++;
    return operation;
  endfunction

  function automatic logic [2:0] issue_code(input int vector);
    logic [2:0] code;
    code = vector_code(vector);
    case (knob_rm_policy)
      RM_DIRECT:   return code;
      RM_DYNAMIC:  return 3'd7;
      RM_OVERRIDE: return 3'($urandom_range(7));
      default:     return chance(50) ? 3'd7 : code;
    endcase
  endfunction

  function automatic void push_store(input int source);
    operation_t operation;
    int         id;
    id = allocate_store_id();
    if (id < 0)
      return;
    operation          = new_operation(1, $urandom_range(255), source, $urandom_range(255),
                                       EXPECT_COPY_A, 0);
    operation.store_id = id[5:0];
    issue_stream.push_back(operation);
  endfunction

  // The operands are chosen before the one call, because the simulator
  // (release 5.046) runs both impure calls of an if-else that assigns one
  // wide variable.
  function automatic void push_copy(input int source);
    int         target;
    bit         swap;
    operation_t operation;
    target = allocate_register();
    if (target < 0)
      return;
    swap      = chance(50);
    operation = new_operation(0, target, swap ? one_register : source,
                              swap ? source : one_register,
                              swap ? EXPECT_COPY_B : EXPECT_COPY_A, 0);
    issue_stream.push_back(operation);
  endfunction

  // One job: both operands loaded, multiplied, and optionally followed by
  // dependent copies through a multiply by one and by stores.
  function automatic bit generate_job();
    int         vector;
    int         a_register;
    int         b_register;
    int         first_serial;
    int         gate;
    int         products [$];
    bit         grouped;
    operation_t operation;
    if (plan.size() == 0 || free_registers() < 12)
      return 0;
    vector       = plan.pop_front();
    first_serial = serial_next;
    grouped      = chance(knob_group_pct);
    a_register   = allocate_register();
    b_register   = a_register;
    if (vector_a(vector) != vector_b(vector) || chance(50))
      b_register = allocate_register();

    for (int copy = 0; copy < knob_repeat; copy++) begin
      int product;
      product = allocate_register();
      if (product < 0)
        break;
      operation    = new_operation(0, product, a_register, b_register, EXPECT_VECTOR, vector);
      operation.rm = issue_code(vector);
      issue_stream.push_back(operation);
      products.push_back(product);
    end

    foreach (products[index]) begin
      if (chance(knob_dependent_pct))
        push_copy(products[index]);
      if (chance(knob_store_pct))
        push_store(products[index]);
    end
    if (chance(knob_store_pct))
      push_store(a_register);
    if (chance(knob_fanout_pct) && products.size() > 0)
      for (int extra = 0; extra < 4; extra++) begin
        if (chance(50))
          push_store(b_register);
        else
          push_copy(products[0]);
      end

    // A grouped job's loads wait for its first operation only, because a job
    // can hold more operations than the queue has entries.
    gate = grouped && serial_next > first_serial ? first_serial : -1;
    load_stream.push_back('{tag: a_register[7:0], data: vector_a(vector), after: gate});
    if (b_register != a_register)
      load_stream.push_back('{tag: b_register[7:0], data: vector_b(vector), after: gate});
    return 1;
  endfunction

  // A burst of consumers waits on one load, enough to fill the queue. The
  // load carries a result line, because only canonical values pass a
  // multiply by one unchanged.
  function automatic bit generate_fanout(input int vector, input int consumers);
    int source;
    int first_serial;
    int pushed;
    source = allocate_register();
    if (source < 0)
      return 0;
    first_serial = serial_next;
    for (int index = 0; index < consumers; index++) begin
      if (index % 3 == 1)
        push_store(source);
      else
        push_copy(source);
    end
    pushed = serial_next - first_serial;
    load_stream.push_back('{tag: source[7:0], data: vector_result(vector),
                            after: pushed == 0 ? -1 : first_serial + (pushed < QUEUE_DEPTH ? pushed : QUEUE_DEPTH) - 1});
    return 1;
  endfunction

  // ==========================================================================
  // Expected results
  // ==========================================================================

  function automatic void add_outcome(inout result_t result, input logic [127:0] data,
                                      input logic [3:0] flags);
    if (result.outcomes >= 1 && result.data_first == data && result.flags_first == flags)
      return;
    if (result.outcomes == 0) begin
      result.data_first  = data;
      result.flags_first = flags;
      result.outcomes    = 1;
    end else begin
      result.data_second  = data;
      result.flags_second = flags;
      result.outcomes     = 2;
    end
  endfunction

  function automatic result_t expectation(input operation_t operation, input int grant);
    result_t     result;
    logic [31:0] modes [$];
    result        = '0;
    result.valid  = 1;
    result.tag    = operation.dst;
    result.grant  = grant;
    result.serial = operation.serial;
    result.kind   = operation.expect_kind;
    result.code   = operation.rm;
    result.vector = operation.vector;
    case (operation.expect_kind)
      EXPECT_COPY_A: begin
        result.source = operation.src_a;
        add_outcome(result, register_value[operation.src_a], 4'b0000);
      end
      EXPECT_COPY_B: begin
        result.source = operation.src_b;
        add_outcome(result, register_value[operation.src_b], 4'b0000);
      end
      default: begin
        csr_possible(REG_MODE, grant, grant, modes);
        foreach (modes[index]) begin
          logic [2:0] effective;
          int         match;
          effective = modes[index][8] ? modes[index][2:0]
                    : (operation.rm == 3'd7 ? modes[index][2:0] : operation.rm);
          result.effective[effective] = 1'b1;
          match = vector_for_code(operation.vector, effective);
          if (match < 0)
            fail($sformatf("bench has no vector for line %0d with code %0d",
                           operation.vector, effective));
          else
            add_outcome(result, vector_result(match), vector_flags(match));
        end
      end
    endcase
    if ((operation.expect_kind == EXPECT_COPY_A && !register_known[operation.src_a])
        || (operation.expect_kind == EXPECT_COPY_B && !register_known[operation.src_b]))
      fail($sformatf("bench reads register %0d of unknown contents", operation.dst));
    return result;
  endfunction

  // ==========================================================================
  // Port checks, cycle t
  // ==========================================================================

  // Vector line and codes of a multiply, or the register a copy reads
  function automatic string result_origin(input result_t result);
    string codes;
    if (result.kind != EXPECT_VECTOR)
      return $sformatf("copy of register %0d", result.source);
    codes = "";
    for (int code = 0; code < 8; code++)
      if (result.effective[code])
        codes = {codes, codes == "" ? "" : " or ", $sformatf("%0d", code)};
    return $sformatf("%s line %0d, code %0d as %s", file_names[result.vector / FILE_LINES],
                     result.vector % FILE_LINES, result.code, codes);
  endfunction

  function automatic void check_outputs(input int t);
    int      slot;
    grant_t  grant;
    result_t result;
    store_t  store;
    slot   = t % RING;
    grant  = expect_grant[slot];
    result = expect_result[slot];
    store  = expect_store[slot];

    if (iss_ready !== expect_issue_ready[slot])
      fail($sformatf("iss_ready %0d, expected %0d (queue rule)", iss_ready, expect_issue_ready[slot]));

    // A reset in this cycle may remove the result that ld_ready made room for.
    if (ld_ready !== expect_load_ready[slot]
        && !(!rst_n && expect_result[(t + 1) % RING].valid))
      fail($sformatf("ld_ready %0d, expected %0d (result write in cycle %0d: %0d)", ld_ready,
                     expect_load_ready[slot], t + 1, expect_result[(t + 1) % RING].valid));

    // Outputs between valid cycles. A result or store cancelled at the edge
    // that samples rst_n low still reaches res_data or st_data.
    if (!gnt_valid && (gnt_op !== 1'b0 || gnt_dst !== 8'd0))
      fail($sformatf("gnt_op %0d gnt_dst %0d without gnt_valid", gnt_op, gnt_dst));
    if (!res_valid && (res_tag !== 8'd0 || res_flags !== 4'd0 || res_trap !== 1'b0))
      fail($sformatf("res_tag %0d res_flags %b res_trap %0d without res_valid", res_tag, res_flags,
                     res_trap));
    if (!st_valid && st_id !== 6'd0)
      fail($sformatf("st_id %0d without st_valid", st_id));
    if (outputs_known && !res_valid && res_data !== previous_res_data && !core_edge_before)
      fail("res_data changed without res_valid");
    if (outputs_known && !st_valid && st_data !== previous_st_data && !core_edge_before)
      fail("st_data changed without st_valid");
    previous_res_data = res_data;
    previous_st_data  = st_data;
    outputs_known     = 1;
    core_edge_before  = !rst_n;

    if (gnt_valid !== grant.valid)
      fail($sformatf("gnt_valid %0d, expected %0d (oldest eligible entry%s)", gnt_valid, grant.valid,
                     grant.woken_waiting ? ", a source woken while its issue waited" : ""));
    else if (grant.valid && (gnt_op !== grant.store || gnt_dst !== grant.dst))
      fail($sformatf("grant op %0d dst %0d, expected op %0d dst %0d", gnt_op, gnt_dst,
                     grant.store, grant.dst));

    if (res_valid !== result.valid)
      fail($sformatf("res_valid %0d, expected %0d", res_valid, result.valid));
    else if (result.valid) begin
      grant_t      reported;
      logic [31:0] enables [$];
      bit          trap_allowed;
      reported = seen_grant[(t - latency + 1) % RING];
      if (!reported.valid || reported.store || reported.dst != res_tag)
        fail($sformatf("result tag %0d not reported by gnt_valid %0d cycles before", res_tag,
                       latency - 1));
      if (res_tag !== result.tag)
        fail($sformatf("res_tag %0d, expected %0d", res_tag, result.tag));
      if (!((res_data === result.data_first && res_flags === result.flags_first)
            || (result.outcomes == 2 && res_data === result.data_second
                && res_flags === result.flags_second)))
        fail($sformatf("result tag %0d (serial %0d, granted in %0d, %s): data %h flags %b, expected %h flags %b%s",
                       res_tag, result.serial, result.grant, result_origin(result), res_data,
                       res_flags, result.data_first, result.flags_first,
                       result.outcomes == 2 ? $sformatf(" or %h flags %b", result.data_second,
                                                        result.flags_second) : ""));
      csr_possible(REG_TRAP_EN, t - 1, t - 1, enables);
      trap_allowed = 0;
      foreach (enables[index])
        if (res_trap == |(res_flags & enables[index][3:0]))
          trap_allowed = 1;
      if (!trap_allowed)
        fail($sformatf("res_trap %0d with flags %b and TRAP_EN %h", res_trap, res_flags,
                       enables[0]));
      if (measuring) begin
        result_cycles.push_back(t);
        if (t - result.grant > longest_writeback)
          longest_writeback = t - result.grant;
      end
    end

    if (st_valid !== store.valid)
      fail($sformatf("st_valid %0d, expected %0d", st_valid, store.valid));
    else if (store.valid) begin
      if (st_id !== store.id || st_data !== store.data)
        fail($sformatf("store id %0d data %h, expected id %0d data %h (serial %0d)", st_id,
                       st_data, store.id, store.data, store.serial));
      store_id_busy[store.id] = 0;
    end
  endfunction

  // ==========================================================================
  // Queue, pipeline and register model, cycle t
  // ==========================================================================

  // The fields that the operation uses, ready bits apart
  function automatic logic [33:0] issue_fields();
    return {iss_op, iss_op ? 3'd0 : iss_rm, iss_dst, iss_src_a, iss_op ? 8'd0 : iss_src_b,
            iss_op ? iss_store_id : 6'd0};
  endfunction

  // A waiting issue keeps iss_valid and its payload, and its ready bits
  // may only rise. The wait goes on through a core reset, and only
  // acceptance ends it.
  function automatic void check_issue_hold();
    logic [1:0] ready_bits;
    string      during;
    ready_bits = {iss_op ? 1'b0 : iss_src_b_ready, iss_src_a_ready};
    during     = "";
    if (!rst_n)
      during = " in rst_n";
    if (issue_waited) begin
      if (!iss_valid)
        fail($sformatf("bench withdrew iss_valid%s while its issue waited", during));
      else if (issue_fields() != issue_payload || (issue_ready_bits & ~ready_bits) != 0)
        fail($sformatf("bench changed a waiting issue%s: fields %h ready %b, then %h ready %b",
                       during, issue_payload, issue_ready_bits, issue_fields(), ready_bits));
    end
    issue_waited     = iss_valid && !iss_ready;
    issue_payload    = issue_fields();
    issue_ready_bits = ready_bits;
  endfunction

  function automatic bit eligible(input entry_t entry, input int t);
    if (!entry.ready_a)
      return 0;
    if (entry.operation.store)
      return 1;
    return entry.ready_b && t - last_multiply >= passes;
  endfunction

  function automatic void check_source(input int tag, input int grant, input operation_t operation);
    if (register_open[tag] || register_write[tag] >= grant)
      fail($sformatf("read of register %0d in cycle %0d, its write is in cycle %0d (serial %0d)",
                     tag, grant, register_open[tag] ? FAR_CYCLE : register_write[tag],
                     operation.serial));
  endfunction

  function automatic void grant_entry(input operation_t operation, input int grant);
    if (model_on)
      expect_grant[(grant + 1) % RING] = '{valid: 1, store: operation.store, dst: operation.dst,
                                           woken_waiting: operation.woken_waiting};
    check_source(operation.src_a, grant, operation);
    register_readers[operation.src_a]--;
    if (!operation.store) begin
      check_source(operation.src_b, grant, operation);
      register_readers[operation.src_b]--;
    end
    last_progress = cycle;

    if (operation.store) begin
      if (!register_known[operation.src_a])
        fail($sformatf("bench stores register %0d of unknown contents", operation.src_a));
      if (model_on)
        expect_store[(grant + 2) % RING] = '{valid: 1, id: operation.store_id,
                                             data: register_value[operation.src_a],
                                             serial: operation.serial};
      return;
    end

    earlier_multiply = last_multiply;
    last_multiply    = grant;
    if (model_on) begin
      expect_result[(grant + latency) % RING] = expectation(operation, grant);
      schedule_wake(operation.dst, grant + latency);
    end else
      calibration_grants.push_back(grant);
  endfunction

  function automatic void cancel_write(input int tag);
    register_open[tag]     = 0;
    register_write[tag]    = register_seen[tag];
    register_wake_due[tag] = 0;
  endfunction

  function automatic void drop_operation(input operation_t operation);
    register_readers[operation.src_a]--;
    if (!operation.store) begin
      register_readers[operation.src_b]--;
      cancel_write(operation.dst);
    end else
      store_id_busy[operation.store_id] = 0;
  endfunction

  function automatic bit write_pending(input int tag, input int t);
    return register_open[tag] || register_write[tag] > t;
  endfunction

  // Reset edge: queue and pipeline are emptied, and every request the bench
  // had not handed over yet is dropped with them. Multiplies reported on
  // gnt_valid before the edge still hold the multiplier for the eligibility
  // rule, the one selected in the cycle of the edge does not.
  //
  // An issue that waits for iss_ready stays on the port through the reset,
  // as the core must hold it until it is accepted. The loads of its sources
  // stay too, and a source whose result the reset cancelled is loaded again
  // with a canonical value, so that the held issue can still complete.
  function automatic void core_reset_edge(input int t);
    operation_t held;
    bit         holding;
    int         sources [$];
    bit         pending [$];
    load_t      loads   [$];

    // held issue
    holding = iss_valid && !iss_ready && offered_valid && issue_stream.size() > 0
           && issue_stream[0].serial == offered.serial;
    if (holding) begin
      held = issue_stream.pop_front();
      sources.push_back(held.src_a);
      if (!held.store)
        sources.push_back(held.src_b);
      foreach (sources[index])
        pending.push_back(write_pending(sources[index], t));
    end

    // queue, issues and loads not handed over
    foreach (queue_model[index])
      drop_operation(queue_model[index].operation);
    queue_model.delete();
    foreach (issue_stream[index])
      drop_operation(issue_stream[index]);
    issue_stream.delete();
    foreach (load_stream[index]) begin
      bit needed;
      needed = 0;
      foreach (sources[source])
        if (load_stream[index].tag == sources[source])
          needed = 1;
      if (needed)
        loads.push_back(load_stream[index]);
      else
        cancel_write(load_stream[index].tag);
    end
    load_stream = loads;

    // pipeline
    expect_grant[(t + 1) % RING] = '0;
    for (int ahead = 1; ahead < RING; ahead++) begin
      int slot;
      slot = (t + ahead) % RING;
      if (expect_result[slot].valid)
        cancel_write(expect_result[slot].tag);
      if (expect_store[slot].valid)
        store_id_busy[expect_store[slot].id] = 0;
      expect_result[slot] = '0;
      expect_store[slot]  = '0;
    end
    if (last_multiply == t)
      last_multiply = earlier_multiply;
    csr_reset_event(t);

    // sources of the held issue written again
    foreach (sources[index]) begin
      int tag;
      tag = sources[index];
      if (pending[index] && !write_pending(tag, t)) begin
        load_stream.push_back('{tag: tag[7:0], after: -1,
                                data: vector_result(FILE_RANDOM * FILE_LINES
                                                    + $urandom_range(file_count[FILE_RANDOM] - 1))});
        register_open[tag] = 1;
      end
    end
    if (holding)
      issue_stream.push_back(held);
  endfunction

  function automatic void core_step(input int t);
    int     entries_before;
    int     granted;
    bit     issue_taken;
    bit     load_taken;
    entry_t entry;

    issue_taken    = iss_valid && iss_ready;
    load_taken     = ld_valid && ld_ready;
    entries_before = queue_model.size();
    granted        = -1;

    // select
    if (model_on) begin
      bit store_eligible;
      bit multiply_eligible;
      store_eligible    = 0;
      multiply_eligible = 0;
      foreach (queue_model[index])
        if (eligible(queue_model[index], t)) begin
          if (granted < 0)
            granted = index;
          if (queue_model[index].operation.store)
            store_eligible = 1;
          else
            multiply_eligible = 1;
        end
      if (store_eligible && multiply_eligible)
        pair_grants++;
    end else if (gnt_valid) begin
      foreach (queue_model[index])
        if (granted < 0 && queue_model[index].operation.dst == gnt_dst
            && queue_model[index].operation.store == gnt_op)
          granted = index;
    end
    if (granted >= 0) begin
      entry = queue_model[granted];
      queue_model.delete(granted);
      grant_entry(entry.operation, model_on ? t : t - 1);
    end

    // register writes
    if (load_write_cycle == t) begin
      register_value[load_write_tag] = load_write_data;
      register_known[load_write_tag] = 1;
      register_seen[load_write_tag]  = t;
      if (res_valid)
        fail($sformatf("load and result written in one cycle (tags %0d, %0d)", load_write_tag,
                       res_tag));
    end
    if (res_valid && released) begin
      register_value[res_tag] = res_data;
      register_known[res_tag] = 1;
      register_seen[res_tag]  = t;
      last_progress           = t;
      if (!model_on) begin
        schedule_wake(res_tag, t);
        calibration_results.push_back(t);
        calibration_values.push_back({res_data, res_flags});
      end
    end

    // queue rule 5 and load rule
    expect_issue_ready[(t + 1) % RING] = rst_n && (entries_before + issue_taken <= QUEUE_DEPTH - 1);
    if (entries_before + issue_taken == QUEUE_DEPTH)
      queue_full_seen++;

    // wakeup
    if (wk_valid) begin
      if (register_open[wk_tag] || register_seen[wk_tag] != register_write[wk_tag]
          || register_seen[wk_tag] > t)
        fail($sformatf("bench woke register %0d before its write", wk_tag));
      if (register_seen[wk_tag] == t)
        wake_in_write++;
      register_wake_due[wk_tag] = 0;
      foreach (queue_model[index]) begin
        if (queue_model[index].operation.src_a == wk_tag)
          queue_model[index].ready_a = 1;
        if (queue_model[index].operation.src_b == wk_tag)
          queue_model[index].ready_b = 1;
      end
    end

    // dispatch
    if (issue_taken) begin
      operation_t operation;
      operation = offered;
      if (!offered_valid || issue_stream.size() == 0 || issue_stream[0].serial != operation.serial)
        fail("bench lost track of the offered operation");
      void'(issue_stream.pop_front());
      operation.woken_waiting = (kept_wake_a && !iss_src_a_ready)
                             || (!operation.store && kept_wake_b && !iss_src_b_ready);
      if (operation.woken_waiting)
        waiting_wakes_seen++;
      if (held_in_reset && rst_n) begin
        held_resets_seen++;
        if (wake_kept_in_reset && operation.woken_waiting)
          held_wakes_seen++;
      end
      if (operation.serial == directed_serial)
        directed_accept = t;
      entry.operation = operation;
      entry.ready_a   = iss_src_a_ready || kept_wake_a || (wk_valid && wk_tag == operation.src_a);
      entry.ready_b   = operation.store || iss_src_b_ready || kept_wake_b
                     || (wk_valid && wk_tag == operation.src_b);
      if (iss_src_a_ready && (register_open[operation.src_a] || register_write[operation.src_a] > t))
        fail($sformatf("bench marked register %0d ready before its write", operation.src_a));
      if (!operation.store && iss_src_b_ready
          && (register_open[operation.src_b] || register_write[operation.src_b] > t))
        fail($sformatf("bench marked register %0d ready before its write", operation.src_b));
      if (wk_valid && !iss_src_a_ready && wk_tag == operation.src_a)
        races_seen++;
      queue_model.push_back(entry);
      last_dispatched = operation.serial;
      last_progress = t;
      if (first_issue_after == NO_CYCLE && reset_end != NO_CYCLE && t >= reset_end)
        first_issue_after = t;
    end

    // Wakeups kept for a waiting issue, and its payload held. rst_n clears
    // neither, so a wakeup taken before or in a core reset still applies
    // when the held issue is accepted after it.
    check_issue_hold();
    if (!iss_valid || iss_ready) begin
      kept_wake_a = 0;
      kept_wake_b = 0;
    end else if (wk_valid) begin
      kept_wake_a = kept_wake_a || wk_tag == iss_src_a;
      kept_wake_b = kept_wake_b || wk_tag == iss_src_b;
    end

    // issues held through a core reset
    if (!iss_valid || iss_ready) begin
      held_in_reset      = 0;
      wake_kept_in_reset = 0;
    end else if (!rst_n) begin
      held_in_reset      = 1;
      wake_kept_in_reset = wake_kept_in_reset || (kept_wake_a && !iss_src_a_ready)
                        || (!iss_op && kept_wake_b && !iss_src_b_ready);
    end

    // load acceptance
    if (load_taken) begin
      load_t load;
      load = offered_load;
      if (!offered_load_valid || load_stream.size() == 0 || load_stream[0].tag != load.tag)
        fail("bench lost track of the offered load");
      void'(load_stream.pop_front());
      load_write_cycle = t + 1;
      load_write_tag   = load.tag;
      load_write_data  = load.data;
      schedule_wake(load.tag, t + 1);
      last_progress = t;
      if (first_load_after == NO_CYCLE && reset_end != NO_CYCLE && t >= reset_end)
        first_load_after = t;
    end
    if (t == reset_start) begin
      reset_issue_taken = issue_taken;
      reset_load_taken  = load_taken;
    end
    expect_load_ready[(t + 1) % RING] = rst_n && !expect_result[(t + 2) % RING].valid;
    if (ld_valid && !ld_ready && expect_result[(t + 1) % RING].valid)
      loads_refused++;

    if (!rst_n && released)
      core_reset_edge(t);
    release_registers(t);
  endfunction

  // ==========================================================================
  // Issue unit and load-store unit, cycle u
  // ==========================================================================

  // Entries and ready bits after the step of cycle u - 1 decide the grant
  // of cycle u.
  function automatic bit multiply_grant_in(input int u);
    foreach (queue_model[index])
      if (eligible(queue_model[index], u))
        return !queue_model[index].operation.store;
    return 0;
  endfunction

  function automatic bit written_by(input int tag, input int u);
    return !register_open[tag] && register_write[tag] <= u;
  endfunction

  function automatic bit source_ready(input int tag, input int u, input int wake, input bit race);
    if (!written_by(tag, u))
      return 0;
    if (!register_wake_due[tag])
      return 1;
    if (tag == wake && race)
      return 0;
    return chance(knob_ready_pct);
  endfunction

  // The wakeups of the directed issue go out in the first cycle of its
  // wait, in its fourth, or in the last one before iss_ready rises.
  function automatic int directed_wake(input int u);
    if (expect_issue_ready[u % RING])
      return -1;
    directed_waited++;
    for (int source = 0; source < 2; source++) begin
      int tag;
      bit due;
      tag = directed_tag[source];
      if (tag < 0 || !written_by(tag, u))
        continue;
      case (directed_when[source])
        WAKE_FIRST:  due = 1;
        WAKE_MIDDLE: due = directed_waited >= 4;
        default:     due = queue_model.size() <= QUEUE_DEPTH - 1;
      endcase
      if (due) begin
        wake_blocked[tag]           = 0;
        directed_tag[source]        = -1;
        directed_wake_cycle[source] = u;
        return tag;
      end
    end
    return -1;
  endfunction

  task automatic drive_inputs(input int u);
    bit         offer;
    bit         hold;
    bit         reset_now;
    bit         race;
    int         wake;
    operation_t head;

    // A waiting issue is offered again as it was, in a core reset as well.
    hold = offered_valid && !iss_ready && issue_stream.size() > 0
        && issue_stream[0].serial == offered.serial;

    // core reset
    if (reset_request > 0 && reset_hold == 0) begin
      bit start;
      start = 1;
      if (reset_with_traffic)
        start = expect_issue_ready[u % RING] && expect_load_ready[u % RING]
             && issue_stream.size() > 0 && load_stream.size() > 0
             && load_gate_open(load_stream[0]);
      if (reset_after_multiply)
        start = multiply_grant_in(u);
      if (reset_on_kept_wake)
        start = hold && !expect_issue_ready[u % RING]
             && ((kept_wake_a && !iss_src_a_ready) || (!offered.store && kept_wake_b && !iss_src_b_ready));
      if (start) begin
        reset_hold        = reset_request;
        reset_request     = 0;
        reset_start       = u;
        reset_end         = NO_CYCLE;
        first_issue_after = NO_CYCLE;
        first_load_after  = NO_CYCLE;
      end
    end
    reset_now = reset_hold > 0;
    if (reset_now) begin
      rst_n <= 1'b0;
      reset_hold--;
      if (reset_hold == 0)
        reset_end = u + 1;
    end else
      rst_n <= 1'b1;

    // new jobs
    while (released && !reset_now && issue_stream.size() < 6 && load_stream.size() < 8 && generate_job())
      ;

    // issue candidate
    offer = released && issue_stream.size() > 0 && chance(knob_issue_pct);
    if (offer) begin
      head = issue_stream[0];
      if (knob_wait_written)
        offer = written_by(head.src_a, u) && (head.store || written_by(head.src_b, u));
    end
    if (reset_now)
      offer = released && issue_stream.size() > 0;
    if (hold)
      offer = 1;
    if (offer)
      head = issue_stream[0];

    // wakeup, possibly while a dependent operation waits or in its dispatch cycle
    wake = -1;
    race = 0;
    if (offer && directed_serial >= 0 && head.serial == directed_serial)
      wake = directed_wake(u);
    else if (offer && model_on && knob_race_pct > 0) begin
      if (register_wake_due[head.src_a] && !wake_blocked[head.src_a] && written_by(head.src_a, u)
          && chance(knob_race_pct)) begin
        wake = head.src_a;
        race = 1;
      end else if (!head.store && register_wake_due[head.src_b] && !wake_blocked[head.src_b]
                   && written_by(head.src_b, u) && chance(knob_race_pct)) begin
        wake = head.src_b;
        race = 1;
      end
    end
    if (wake < 0) begin
      int best;
      best = FAR_CYCLE;
      for (int tag = 0; tag < 256; tag++)
        if (register_wake_due[tag] && !wake_blocked[tag] && written_by(tag, u)
            && register_wake_at[tag] <= u && register_wake_at[tag] < best) begin
          best = register_wake_at[tag];
          wake = tag;
        end
    end
    if (wake >= 0) begin
      wk_valid <= 1'b1;
      wk_tag   <= wake[7:0];
    end else begin
      wk_valid <= 1'b0;
      wk_tag   <= 8'($urandom);
    end

    // issue; a waiting issue may only raise its ready bits
    offered_valid = offer;
    if (hold) begin
      if (chance(knob_fold_pct)) begin
        iss_src_a_ready <= iss_src_a_ready | source_ready(head.src_a, u, wake, race);
        if (!head.store)
          iss_src_b_ready <= iss_src_b_ready | source_ready(head.src_b, u, wake, race);
      end
    end else if (offer) begin
      offered          = head;
      iss_valid       <= 1'b1;
      iss_op          <= head.store;
      iss_dst         <= head.dst;
      iss_src_a       <= head.src_a;
      iss_src_a_ready <= source_ready(head.src_a, u, wake, race);
      if (head.store) begin
        iss_rm          <= 3'($urandom);
        iss_src_b       <= 8'($urandom);
        iss_src_b_ready <= 1'($urandom);
        iss_store_id    <= head.store_id;
      end else begin
        iss_rm          <= head.rm;
        iss_src_b       <= head.src_b;
        iss_src_b_ready <= source_ready(head.src_b, u, wake, race);
        iss_store_id    <= 6'($urandom);
      end
      if (head.serial == directed_serial) begin
        iss_src_a_ready <= directed_ready[0];
        if (!head.store)
          iss_src_b_ready <= directed_ready[1];
      end
    end else begin
      iss_valid       <= 1'b0;
      iss_op          <= 1'($urandom);
      iss_rm          <= 3'($urandom);
      iss_dst         <= 8'($urandom);
      iss_src_a       <= 8'($urandom);
      iss_src_b       <= 8'($urandom);
      iss_src_a_ready <= 1'($urandom);
      iss_src_b_ready <= 1'($urandom);
      iss_store_id    <= 6'($urandom);
    end

    // load return
    offered_load_valid = released && load_stream.size() > 0 && load_gate_open(load_stream[0])
                         && (chance(knob_load_pct) || reset_now);
    if (offered_load_valid) begin
      offered_load = load_stream[0];
      ld_valid    <= 1'b1;
      ld_tag      <= load_stream[0].tag;
      ld_data     <= load_stream[0].data;
      if (reset_start == u && reset_with_traffic) begin
        reset_load_tag = load_stream[0].tag;
        register_fixed[reset_load_tag] = 1;
      end
    end else begin
      ld_valid <= 1'b0;
      ld_tag   <= 8'($urandom);
      ld_data  <= random_wide();
    end
  endtask

  // ==========================================================================
  // Core clock step
  // ==========================================================================

  function automatic void describe_register(input int tag);
    $display("  register %0d: busy %0d open %0d write %0d seen %0d wake due %0d at %0d readers %0d",
             tag, register_busy[tag], register_open[tag], register_write[tag], register_seen[tag],
             register_wake_due[tag], register_wake_at[tag], register_readers[tag]);
  endfunction

  function automatic void describe_state();
    $display("  plan %0d, free registers %0d, issue stream %0d, load stream %0d, queue %0d, last dispatched %0d",
             plan.size(), free_registers(), issue_stream.size(), load_stream.size(),
             queue_model.size(), last_dispatched);
    for (int slot = 0; slot < RING; slot++)
      if (expect_result[slot].valid || expect_store[slot].valid || expect_grant[slot].valid)
        $display("  expectation pending in slot %0d", slot);
    if (issue_stream.size() > 0) begin
      $display("  issue head serial %0d store %0d sources %0d %0d", issue_stream[0].serial,
               issue_stream[0].store, issue_stream[0].src_a, issue_stream[0].src_b);
      describe_register(issue_stream[0].src_a);
      describe_register(issue_stream[0].src_b);
    end
    if (load_stream.size() > 0)
      $display("  load head tag %0d after %0d, ld_valid %0d ld_ready %0d rst_n %0d",
               load_stream[0].tag, load_stream[0].after, ld_valid, ld_ready, rst_n);
    for (int tag = 0; tag < 256; tag++)
      if (register_open[tag] || register_wake_due[tag] || (register_busy[tag] && tag < 20))
        describe_register(tag);
    foreach (queue_model[index]) begin
      $display("  entry %0d serial %0d store %0d ready %0d %0d", index,
               queue_model[index].operation.serial, queue_model[index].operation.store,
               queue_model[index].ready_a, queue_model[index].ready_b);
      describe_register(queue_model[index].operation.src_a);
      describe_register(queue_model[index].operation.src_b);
    end
  endfunction

  function automatic void count_events(input int t);
    int previous;
    previous = t == 0 ? 0 : t - 1;
    count_multiply[t] = (t == 0 ? 0 : count_multiply[previous]) + (res_valid ? 1 : 0);
    count_store[t]    = (t == 0 ? 0 : count_store[previous])    + (st_valid ? 1 : 0);
    count_load[t]     = (t == 0 ? 0 : count_load[previous])     + (ld_valid && ld_ready ? 1 : 0);
    count_trap[t]     = (t == 0 ? 0 : count_trap[previous])     + (res_valid && res_trap ? 1 : 0);
    for (int bit_index = 0; bit_index < 4; bit_index++)
      count_flag[bit_index][t] = (t == 0 ? 0 : count_flag[bit_index][previous])
                               + (res_valid && res_flags[bit_index] ? 1 : 0);
  endfunction

  always @(posedge clk) begin : core_cycle
    int t;
    t = cycle;
    if (t >= MAX_CYCLES - 1) begin
      fail("run exceeds the cycle limit");
      $finish;
    end
    cycle_end_time[t] = $realtime;
    if (!rst_n)
      last_core_reset = $realtime;

    if (trace_on && released && !capture_on)
      $display("TRACE %0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", t, iss_ready,
               gnt_valid, gnt_op, gnt_dst, ld_ready, res_valid, res_tag, res_data, res_flags,
               res_trap, st_valid, st_id, st_data, hreadyout, hresp, hrdata, scan_out);

    count_events(t);
    seen_grant[t % RING] = '{valid: gnt_valid, store: gnt_op, dst: gnt_dst, woken_waiting: 0};
    if (checks_on && !capture_on && !directed_on)
      check_outputs(t);
    expect_grant[t % RING]  = '0;
    expect_result[t % RING] = '0;
    expect_store[t % RING]  = '0;

    if (released && (gnt_valid || st_valid))
      last_progress = t;
    if (issue_stream.size() == 0 && queue_model.size() == 0 && load_stream.size() == 0)
      last_progress = t;
    if (released && t - last_progress > 400
        && (issue_stream.size() > 0 || queue_model.size() > 0 || load_stream.size() > 0)) begin
      fail("no progress for 400 cycles with work outstanding");
      describe_state();
      last_progress = t;
    end

    // The capture phase and the directed cases drive the core inputs themselves
    if (!capture_on && !directed_on) begin
      core_step(t);
      drive_inputs(t + 1);
    end
    if (!released && t + 1 >= release_cycle)
      released = 1;
    cycle = t + 1;
  end
