// ============================================================================
// dfu_tb_ahb.svh  AHB-Lite master and csr model
// ============================================================================

  // ==========================================================================
  // Register model
  // ==========================================================================

  // One event per csr change: a write performed in some clk cycle
  // of first .. last, or a core reset in cycle first == last. FLAGS events
  // carry the clear mask.
  typedef struct packed {
    logic [2:0]  csr;
    logic        reset;
    logic        maybe;
    logic        dead;
    logic [31:0] value;
    int          first;
    int          last;
  } csr_event_t;

  csr_event_t csr_log [$];

  function automatic logic [31:0] csr_mask(input int csr, input logic [31:0] value);
    case (csr)
      REG_MODE:    return value & 32'h0000_0107;
      REG_TRAP_EN: return value & 32'h0000_000f;
      REG_FLAGS:   return value & 32'h0000_000f;
      default:     return value;
    endcase
  endfunction

  function automatic void csr_reset_event(input int t);
    for (int csr = REG_MODE; csr <= REG_TRAP_COUNT; csr++)
      csr_log.push_back('{csr: 3'(csr), reset: 1, maybe: 0, dead: 0, value: '0,
                          first: t, last: t});
  endfunction

  function automatic void add_value(ref logic [31:0] values [$], input logic [31:0] value);
    foreach (values[index])
      if (values[index] == value)
        return;
    values.push_back(value);
  endfunction

  // Values MODE or TRAP_EN may hold in some cycle of first .. last. A read
  // check leaves out the writes that came after it on the bus, whose
  // windows start later than its own.
  function automatic void csr_possible(input int csr, input int first, input int last,
                                       ref logic [31:0] values [$], input int cutoff = FAR_CYCLE);
    values.delete();
    for (int moment = first; moment <= last; moment++) begin
      logic [31:0] held [$];
      held.push_back('0);
      foreach (csr_log[index]) begin
        csr_event_t change;
        change = csr_log[index];
        if (change.csr != csr || change.dead || change.first > cutoff)
          continue;
        if (moment > change.last && !change.maybe) begin
          held.delete();
          held.push_back(change.value);
        end else if (moment > change.first)
          add_value(held, change.value);
      end
      foreach (held[index])
        add_value(values, held[index]);
    end
  endfunction

  function automatic int last_event(input int csr, input int flag_bit, input int cutoff);
    for (int index = csr_log.size() - 1; index >= 0; index--)
      if (csr_log[index].csr == csr && !csr_log[index].dead && csr_log[index].first <= cutoff
          && (flag_bit < 0 || csr_log[index].reset || csr_log[index].value[flag_bit]))
        return index;
    return -1;
  endfunction

  function automatic void check_counter(input int csr, input logic [31:0] data,
                                        input int first, input int last);
    int          index;
    int          which;
    csr_event_t  base;
    logic [31:0] low;
    logic [31:0] span;
    index = last_event(csr, -1, first);
    if (index < 0)
      return;
    base = csr_log[index];
    if (base.maybe)
      return;
    which = csr - REG_MUL_COUNT;
    low   = base.value + 32'(count_between(which, base.last + 1, first - 1));
    span  = 32'(count_between(which, base.first + 1, last) - count_between(which, base.last + 1, first - 1));
    if (data - low > span)
      fail($sformatf("counter at %h reads %0d, expected %0d .. %0d", csr * 4, data, low,
                     low + span));
  endfunction

  function automatic void check_flags(input logic [31:0] data, input int first, input int last);
    if (data[31:4] != 0)
      fail($sformatf("FLAGS reads %h, upper bits set", data));
    for (int flag_bit = 0; flag_bit < 4; flag_bit++) begin
      int         index;
      csr_event_t base;
      bit         must;
      bit         may;
      index = last_event(REG_FLAGS, flag_bit, first);
      if (index < 0)
        continue;
      base = csr_log[index];
      must = !base.maybe && count_between(4 + flag_bit, base.reset ? base.last + 1 : base.last,
                                          first - 1) > 0;
      may  = base.maybe || count_between(4 + flag_bit, base.reset ? base.first + 1 : base.first,
                                         last) > 0;
      if (data[flag_bit] && !may)
        fail($sformatf("FLAGS bit %0d set with no flag since its clear", flag_bit));
      if (!data[flag_bit] && must)
        fail($sformatf("FLAGS bit %0d clear after a result raised it", flag_bit));
    end
  endfunction

  function automatic void check_read(input logic [11:0] address, input logic [31:0] data,
                                     input int first, input int last);
    int          word;
    logic [31:0] values [$];
    bit          found;
    word = int'(address[11:2]);
    if (word > REG_ID) begin
      if (data !== '0)
        fail($sformatf("unmapped address %h reads %h", address, data));
      return;
    end
    case (word)
      REG_ID:
        if (data !== ID_VALUE)
          fail($sformatf("ID reads %h", data));
      REG_MODE, REG_TRAP_EN: begin
        csr_possible(word, first, last, values, first);
        found = 0;
        foreach (values[index])
          if (values[index] == data)
            found = 1;
        if (!found)
          fail($sformatf("csr at %h reads %h, expected %h%s", address, data, values[0],
                         values.size() > 1 ? $sformatf(" or %h", values[1]) : ""));
      end
      REG_FLAGS:
        check_flags(data, first, last);
      default:
        check_counter(word, data, first, last);
    endcase
  endfunction

  // A read value stands for the csr from then on, after an access
  // with no known outcome.
  function automatic void csr_resync(input logic [11:0] address, input logic [31:0] data,
                                     input int first, input int last);
    int word;
    word = int'(address[11:2]);
    if (word == REG_FLAGS || word > REG_TRAP_COUNT)
      return;
    csr_log.push_back('{csr: 3'(word), reset: 0, maybe: 0, dead: 0, value: data,
                        first: first - 1, last: last});
  endfunction

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  localparam int AHB_QUEUED  = 0;
  localparam int AHB_ACTIVE  = 1;
  localparam int AHB_DONE    = 2;
  localparam int AHB_DROPPED = 3;
  localparam int AHB_REFUSED = 4;

  localparam int KIND_DUT    = 0;
  localparam int KIND_OTHER  = 1;

  typedef struct packed {
    logic [1:0]  kind;
    logic [1:0]  trans;
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
    logic        in_reset;
    logic [3:0]  gap;
    int          id;
  } transfer_t;

  transfer_t    ahb_queue [$];
  int           ahb_next_id      = 0;
  int           ahb_status       [4096];
  logic         ahb_error        [4096];
  logic [31:0]  ahb_read         [4096];
  real          ahb_accept_time  [4096];
  real          ahb_done_time    [4096];
  int           ahb_accept_cycle [4096];

  int           hcycle               = 0;
  bit           address_valid        = 0;
  transfer_t    address_phase;
  bit           data_valid           = 0;
  transfer_t    data_phase;
  int           data_cycles          = 0;
  bit           error_first          = 0;
  int           fabric_reset_hold    = 3;
  int           fabric_reset_request = 0;
  bit           fabric_checks_on     = 0;
  int           fabric_reset_start   = NO_CYCLE;
  int           fabric_reset_end     = NO_CYCLE;
  real          fabric_edge_time     [MAX_CYCLES];
  real          last_crossing_end    = -1.0e9;
  real          last_fabric_reset    = -1.0e9;
  bit           reset_edge_before    = 0;
  int           other_transfers      = 0;

  // Data of the later data cycles, set by the capture phase
  bit           capture_hwdata_on = 0;
  logic [31:0]  capture_hwdata    = '0;

  logic         bus_dut_data   = 1'b0;
  logic         bus_other_data = 1'b0;
  logic         other_ready    = 1'b1;

  assign hready = bus_other_data ? other_ready : (bus_dut_data ? hreadyout : 1'b1);

  // The request rises one hclk cycle into the data phase, once the last
  // acknowledge has been seen low and the hold-off after hresetn has run
  // out. Each direction takes three clk or three hclk edges, and the
  // response needs one hclk cycle more. A longer data phase means the
  // slave waited for nothing.
  //
  // The request edge is found from its index, since a fabric edge moved
  // clear of a core edge can come up to 18 ps more than a period after the
  // previous one.
  function automatic real crossing_limit(input real accept_time);
    real    start;
    longint accept_edge;
    real    request_time;
    real    ready_time;
    start        = 0.7071 * clock_period;
    accept_edge  = longint'((accept_time - start) / fabric_period);
    request_time = clear_of_core_edges(start + (accept_edge + 1) * fabric_period);
    ready_time   = last_crossing_end + 3.0 * clock_period + 2.0 * fabric_period;
    if (request_time < ready_time)
      request_time = ready_time;
    if (request_time < last_fabric_reset + 8.0 * fabric_period)
      request_time = last_fabric_reset + 8.0 * fabric_period;
    return request_time + 3.0 * clock_period + 4.0 * fabric_period;
  endfunction

  always @(posedge hclk) begin : fabric_cycle
    int h;
    bit next_reset;
    h = hcycle;
    if (h >= MAX_CYCLES - 1) begin
      fail("run exceeds the fabric cycle limit");
      $finish;
    end
    fabric_edge_time[h] = $realtime;

    // hrdata outside the response cycles. A response due at the edge that
    // samples hresetn low still shows its data in the next cycle.
    if (fabric_checks_on && hrdata !== 32'd0 && !reset_edge_before
        && !(data_valid && data_phase.kind == KIND_DUT && (hreadyout || hresp)))
      fail($sformatf("hrdata %h outside a response", hrdata));
    reset_edge_before = !hresetn;

    // response in cycle h
    if (data_valid && data_phase.kind == KIND_OTHER) begin
      if (fabric_checks_on && (!hreadyout || hresp))
        fail("dut answers during a transfer to another slave");
      if (other_ready) begin
        ahb_status[data_phase.id] = AHB_DONE;
        data_valid = 0;
        other_transfers++;
      end
    end else if (data_valid) begin
      if (!hreadyout) begin
        if (hresp) begin
          if (error_first)
            fail("ERROR first cycle held for two cycles");
          error_first = 1;
        end else if (error_first)
          fail("ERROR response broken after its first cycle");
        data_cycles++;
        if (data_cycles > 100) begin
          fail($sformatf("AHB access at %h never answered", data_phase.address));
          ahb_status[data_phase.id] = AHB_DROPPED;
          data_valid = 0;
        end
      end else begin
        if (hresp && !error_first)
          fail("ERROR response without its first cycle");
        if (!hresp && error_first)
          fail("ERROR response ends with OKAY");
        if (data_phase.size != 3'b010 && !(hresp && data_cycles == 1))
          fail($sformatf("size %0d access at %h: expected the immediate two-cycle ERROR",
                         data_phase.size, data_phase.address));

        // handshake time, unless rst_n held the clk side
        if (data_phase.size == 3'b010) begin
          real limit;
          limit = crossing_limit(ahb_accept_time[data_phase.id]);
          if (last_core_reset < ahb_accept_time[data_phase.id] - 10.0 * fabric_period) begin
            if ($realtime > limit + 0.05)
              fail($sformatf("access at %h answered after %0d hclk cycles, %0.3f ns later than the handshake needs",
                             data_phase.address, data_cycles + 1, $realtime - limit));
          end
          last_crossing_end = $realtime;
        end
        ahb_error[data_phase.id]       = hresp;
        ahb_read[data_phase.id]        = hrdata;
        ahb_done_time[data_phase.id]   = $realtime;
        ahb_status[data_phase.id]      = AHB_DONE;
        data_valid                     = 0;
      end
    end else if (fabric_checks_on && (!hreadyout || hresp))
      fail($sformatf("hreadyout %0d hresp %0d with no transfer in its data phase", hreadyout, hresp));

    // reset or acceptance in cycle h
    if (!hresetn) begin
      last_fabric_reset = $realtime;
      if (data_valid) begin
        ahb_status[data_phase.id] = AHB_DROPPED;
        data_valid = 0;
      end
      if (address_valid) begin
        ahb_status[address_phase.id] = address_phase.in_reset ? AHB_REFUSED : AHB_DROPPED;
        address_valid = 0;
      end
    end else if (address_valid && hready) begin
      if (address_phase.in_reset)
        fail("bench presented a reset-only transfer out of reset");
      data_phase  = address_phase;
      data_valid  = 1;
      data_cycles = 0;
      error_first = 0;
      ahb_accept_time[address_phase.id]  = $realtime;
      ahb_accept_cycle[address_phase.id] = h;
      ahb_status[address_phase.id]       = AHB_ACTIVE;
      address_valid = 0;
    end

    // hresetn in cycle h+1
    if (fabric_reset_request > 0) begin
      fabric_reset_hold    = fabric_reset_request;
      fabric_reset_request = 0;
      fabric_reset_start   = h + 1;
    end
    next_reset = fabric_reset_hold > 0;
    if (next_reset) begin
      fabric_reset_hold--;
      if (fabric_reset_hold == 0)
        fabric_reset_end = h + 2;
    end
    hresetn <= !next_reset;

    // address phase in cycle h+1
    if (!address_valid && ahb_queue.size() > 0 && ahb_queue[0].in_reset == next_reset) begin
      if (ahb_queue[0].gap > 0)
        ahb_queue[0].gap = ahb_queue[0].gap - 1;
      else begin
        address_phase = ahb_queue.pop_front();
        address_valid = 1;
      end
    end
    if (address_valid) begin
      hsel   <= address_phase.kind == KIND_DUT;
      htrans <= address_phase.trans;
      haddr  <= address_phase.address;
      hwrite <= address_phase.write;
      hsize  <= address_phase.size;
    end else begin
      hsel   <= 1'($urandom);
      htrans <= chance(10) ? 2'b01 : 2'b00;
      haddr  <= 12'($urandom);
      hwrite <= 1'($urandom);
      hsize  <= 3'($urandom);
    end
    hburst <= 3'($urandom);
    hprot  <= 4'($urandom);

    // data phase in cycle h+1; write data only in its first cycle
    bus_dut_data   <= data_valid && data_phase.kind == KIND_DUT;
    bus_other_data <= data_valid && data_phase.kind == KIND_OTHER;
    other_ready    <= chance(60);
    if (data_valid && data_cycles == 0 && data_phase.kind == KIND_DUT)
      hwdata <= data_phase.data;
    else if (capture_hwdata_on)
      hwdata <= capture_hwdata;
    else
      hwdata <= $urandom;

    if (h == 4)
      fabric_checks_on = 1;
    hcycle = h + 1;
  end

  // ==========================================================================
  // Register access tasks
  // ==========================================================================

  function automatic transfer_t word_transfer(input bit write, input logic [11:0] address,
                                              input logic [31:0] data);
    transfer_t transfer;
    transfer         = '0;
    transfer.kind    = 2'(KIND_DUT);
    transfer.trans   = chance(80) ? 2'b10 : 2'b11;
    transfer.write   = write;
    transfer.address = address;
    transfer.size    = 3'b010;
    transfer.data    = data;
    transfer.gap     = chance(50) ? 4'd0 : 4'($urandom_range(2));
    return transfer;
  endfunction

  function automatic int ahb_start(input transfer_t transfer);
    int id;
    id = ahb_next_id % 4096;
    ahb_next_id++;
    transfer.id    = id;
    ahb_status[id] = AHB_QUEUED;
    ahb_error[id]  = 0;
    ahb_queue.push_back(transfer);
    return id;
  endfunction

  task automatic ahb_wait(input int id);
    int guard;
    guard = 0;
    while (ahb_status[id] == AHB_QUEUED || ahb_status[id] == AHB_ACTIVE) begin
      @(negedge clk);
      guard++;
      if (guard > 4000) begin
        fail($sformatf("AHB access %0d never finished", id));
        return;
      end
    end
  endtask

  function automatic int cycle_after_time(input real moment);
    int low;
    int high;
    low  = 0;
    high = cycle - 1;
    if (high < 0 || cycle_end_time[high] <= moment)
      return cycle;
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      if (cycle_end_time[middle] > moment)
        high = middle;
      else
        low = middle + 1;
    end
    return low;
  endfunction

  // clk cycles in which the access may have been performed, one cycle wider
  // at each end
  function automatic void access_window(input int id, output int first, output int last);
    first = cycle_after_time(ahb_accept_time[id]) - 1;
    last  = cycle_after_time(ahb_done_time[id]);
  endfunction

  function automatic int csr_write_event(input logic [11:0] address, input logic [31:0] value);
    int word;
    word = int'(address[11:2]);
    if (word > REG_TRAP_COUNT)
      return -1;
    csr_log.push_back('{csr: 3'(word), reset: 0, maybe: 1, dead: 0,
                        value: csr_mask(word, value), first: cycle, last: FAR_CYCLE});
    return csr_log.size() - 1;
  endfunction

  function automatic void csr_settle(input int index, input int id);
    int first;
    int last;
    if (index < 0)
      return;
    if (ahb_status[id] == AHB_DONE) begin
      if (ahb_error[id])
        csr_log[index].dead = 1;
      else begin
        access_window(id, first, last);
        csr_log[index].maybe = 0;
        csr_log[index].first = first;
        csr_log[index].last  = last;
      end
    end else
      csr_log[index].last = cycle;
  endfunction

  task automatic csr_write(input logic [11:0] address, input logic [31:0] value);
    int id;
    int index;
    index = csr_write_event(address, value);
    id    = ahb_start(word_transfer(1, address, value));
    ahb_wait(id);
    csr_settle(index, id);
    if (ahb_status[id] != AHB_DONE || ahb_error[id])
      fail($sformatf("word write to %h: status %0d error %0d", address, ahb_status[id],
                     ahb_error[id]));
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data);
    int id;
    int first;
    int last;
    id = ahb_start(word_transfer(0, address, '0));
    ahb_wait(id);
    data = ahb_read[id];
    if (ahb_status[id] != AHB_DONE || ahb_error[id]) begin
      fail($sformatf("word read of %h: status %0d error %0d", address, ahb_status[id],
                     ahb_error[id]));
      return;
    end
    access_window(id, first, last);
    check_read(address, data, first, last);
  endtask

  task automatic csr_check(input logic [11:0] address);
    logic [31:0] data;
    csr_read(address, data);
  endtask
