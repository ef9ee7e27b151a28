// ============================================================================
// ahb_tb.sv  Unit testbench of the AHB crossing and registers
// ============================================================================

`timescale 1ns / 1ps

module ahb_tb;

  parameter int SEED = 1;

  localparam logic [1:0]  IDLE_TRANSFER   = 2'b00;
  localparam logic [1:0]  BUSY_TRANSFER   = 2'b01;
  localparam logic [1:0]  NONSEQ_TRANSFER = 2'b10;
  localparam logic [2:0]  WORD            = 3'b010;
  localparam logic [31:0] ID_VALUE        = 32'h4446_5531;
  localparam int          MAX_TRANSFERS   = 16;

  // --------------------------------------------------------------------------
  // Clocks and devices
  // --------------------------------------------------------------------------

  // Periods of 1.112 ns and 3.334 ns, so the phase between them drifts
  logic clk  = 1'b0;
  logic hclk = 1'b0;

  always #0.556 clk = ~clk;
  always #1.667 hclk = ~hclk;

  logic        rst_n;
  logic        hresetn;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  logic        request;
  logic [9:0]  request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] acknowledge_data;
  logic        acknowledge_error;

  logic        result_valid;
  logic [3:0]  result_flags;
  logic        result_trap;
  logic        store_valid;
  logic        load_accept;
  logic [2:0]  mode_rm;
  logic        mode_override;
  logic [3:0]  trap_enable;

  assign hready = hreadyout;

  dfu_ahb bus (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .test_enable (1'b0),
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
    .test_enable   (1'b0),
    .request       (request),
    .address       (request_address),
    .write         (request_write),
    .write_data    (request_data),
    .acknowledge   (acknowledge),
    .read_data     (acknowledge_data),
    .error         (acknowledge_error),
    .result_valid  (result_valid),
    .result_flags  (result_flags),
    .result_trap   (result_trap),
    .store_valid   (store_valid),
    .load_accept   (load_accept),
    .mode_rm       (mode_rm),
    .mode_override (mode_override),
    .trap_enable   (trap_enable)
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 30) begin
      $display("ERROR at %0t: %s", $time, what);
    end
  endtask

  // --------------------------------------------------------------------------
  // Register model, updated at every clk edge
  // --------------------------------------------------------------------------

  logic [31:0] model_mode;
  logic [31:0] model_trap;
  logic [31:0] model_flags;
  logic [31:0] model_count [4];
  logic [31:0] model_read;
  int          performs;
  int          performs_after_reset;
  int          event_percent;

  function automatic logic [31:0] model_value(input logic [9:0] word);
    case (word)
      10'd0:   return model_mode;
      10'd1:   return model_trap;
      10'd2:   return model_flags;
      10'd3:   return model_count[0];
      10'd4:   return model_count[1];
      10'd5:   return model_count[2];
      10'd6:   return model_count[3];
      10'd7:   return ID_VALUE;
      default: return 32'd0;
    endcase
  endfunction

  // Transfer that the model expects to be performed next
  logic        expect_write;
  logic [9:0]  expect_word;
  logic [31:0] expect_data;

  always @(posedge clk) begin
    logic [3:0] events;
    events = {result_valid & result_trap, load_accept, store_valid, result_valid};
    if (!rst_n) begin
      model_mode  = '0;
      model_trap  = '0;
      model_flags = '0;
      for (int index = 0; index < 4; index++) begin
        model_count[index] = '0;
      end
      performs_after_reset = 0;
    end else begin
      if (registers.perform) begin
        performs++;
        performs_after_reset++;
        model_read = model_value(registers.address);
        if (registers.address !== expect_word || registers.write !== expect_write
            || (expect_write && registers.write_data !== expect_data)) begin
          fail($sformatf("performed %b %h %h, expected %b %h %h", registers.write,
                         registers.address, registers.write_data, expect_write, expect_word,
                         expect_data));
        end
      end
      for (int index = 0; index < 4; index++) begin
        if (registers.perform && registers.write && registers.address == 10'(3 + index)) begin
          model_count[index] = registers.write_data;
        end else if (events[index]) begin
          model_count[index] = model_count[index] + 1;
        end
      end
      if (registers.perform && registers.write && registers.address == 10'd0) begin
        model_mode = registers.write_data & 32'h0000_0107;
      end
      if (registers.perform && registers.write && registers.address == 10'd1) begin
        model_trap = registers.write_data & 32'h0000_000f;
      end
      if (registers.perform && registers.write && registers.address == 10'd2) begin
        model_flags = model_flags & ~(registers.write_data & 32'h0000_000f);
      end
      if (result_valid) begin
        model_flags = model_flags | {28'd0, result_flags};
      end
    end
  end

  // Register outputs follow the model
  always @(negedge clk) begin
    if (rst_n === 1'b1 && ({mode_override, mode_rm} !== {model_mode[8], model_mode[2:0]}
                           || trap_enable !== model_trap[3:0])) begin
      fail("mode or trap enable outputs differ from the model");
    end
  end

  // Random events in the clk domain, or every event held until the next
  // access is performed
  logic hold_events = 1'b0;

  always @(posedge clk) begin
    if (registers.perform) begin
      hold_events <= 1'b0;
    end
  end

  always @(negedge clk) begin
    if (hold_events) begin
      result_valid <= 1'b1;
      result_flags <= 4'b0101;
      result_trap  <= 1'b1;
      store_valid  <= 1'b1;
      load_accept  <= 1'b1;
    end else begin
      result_valid <= ($urandom_range(0, 99) < event_percent);
      result_flags <= 4'($urandom_range(0, 15));
      result_trap  <= ($urandom_range(0, 1) == 1);
      store_valid  <= ($urandom_range(0, 99) < event_percent);
      load_accept  <= ($urandom_range(0, 99) < event_percent);
    end
  end

  // --------------------------------------------------------------------------
  // Handshake monitors
  // --------------------------------------------------------------------------

  logic        request_last;
  logic        seen_last;
  logic [9:0]  address_last;
  logic        write_last;
  logic [31:0] data_last;
  logic        acknowledge_last;
  logic [31:0] response_data_last;
  logic        response_error_last;
  int          request_rises;

  always @(negedge hclk) begin
    if (request === 1'b1 && request_last === 1'b0) begin
      request_rises++;
      if (seen_last !== 1'b0) begin
        fail("request raised before the acknowledge was seen low");
      end
    end
    if (request === 1'b1 && request_last === 1'b1
        && (request_address !== address_last || request_write !== write_last
            || request_data !== data_last)) begin
      fail("request fields changed while request was high");
    end
    request_last = request;
    seen_last    = bus.acknowledge_seen;
    address_last = request_address;
    write_last   = request_write;
    data_last    = request_data;
  end

  always @(negedge clk) begin
    if (acknowledge === 1'b1 && acknowledge_last === 1'b1
        && (acknowledge_data !== response_data_last || acknowledge_error !== response_error_last)) begin
      fail("response fields changed while acknowledge was high");
    end
    acknowledge_last    = acknowledge;
    response_data_last  = acknowledge_data;
    response_error_last = acknowledge_error;
  end

  // --------------------------------------------------------------------------
  // AHB master
  // --------------------------------------------------------------------------

  logic        transfer_write [MAX_TRANSFERS];
  logic [11:0] transfer_address [MAX_TRANSFERS];
  logic [2:0]  transfer_size [MAX_TRANSFERS];
  logic [31:0] transfer_data [MAX_TRANSFERS];
  logic        response_error [MAX_TRANSFERS];
  logic [31:0] response_data [MAX_TRANSFERS];

  // Transfers back to back, each address phase in the last data phase cycle
  // of the one before. hwdata is valid in the first data phase cycle only.
  task automatic run_transfers(input int count);
    int   presented;
    int   data_phase;
    int   data_cycles;
    logic error_cycle;
    logic ready;

    presented  = 0;
    data_phase = -1;
    data_cycles = 0;
    error_cycle = 1'b0;

    while (presented < count || data_phase >= 0) begin
      @(negedge hclk);

      if (data_phase >= 0 && data_cycles == 0) begin
        hwdata = transfer_data[data_phase];
      end else begin
        hwdata = $urandom;
      end

      if (presented < count) begin
        hsel   = 1'b1;
        htrans = NONSEQ_TRANSFER;
        haddr  = transfer_address[presented];
        hwrite = transfer_write[presented];
        hsize  = transfer_size[presented];
      end else begin
        hsel   = ($urandom_range(0, 1) == 1);
        htrans = IDLE_TRANSFER;
        haddr  = 12'($urandom);
        hwrite = ($urandom_range(0, 1) == 1);
        hsize  = 3'($urandom);
      end

      ready = hreadyout;

      if (data_phase >= 0) begin
        if (ready) begin
          response_error[data_phase] = hresp;
          response_data[data_phase]  = hrdata;
          if (hresp !== error_cycle) begin
            fail("ERROR response without its first cycle, or OKAY after one");
          end
          if (!hresp && !transfer_write[data_phase] && hrdata !== model_read) begin
            fail($sformatf("read of %h returned %h, expected %h", transfer_address[data_phase],
                           hrdata, model_read));
          end
          data_phase = -1;
        end else begin
          error_cycle = hresp;
          data_cycles++;
          if (data_cycles > 400) begin
            fail("no response");
            return;
          end
        end
      end

      if (presented < count && ready) begin
        data_phase   = presented;
        data_cycles  = 0;
        error_cycle  = 1'b0;
        expect_write = transfer_write[presented];
        expect_word  = transfer_address[presented][11:2];
        expect_data  = transfer_data[presented];
        presented++;
      end
    end

    @(negedge hclk);
    hsel   = 1'b0;
    htrans = IDLE_TRANSFER;
  endtask

  task automatic set_transfer(input int index, input logic write, input logic [11:0] address,
                              input logic [2:0] size, input logic [31:0] data);
    transfer_write[index]   = write;
    transfer_address[index] = address;
    transfer_size[index]    = size;
    transfer_data[index]    = data;
  endtask

  task automatic single(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic error, output logic [31:0] read);
    set_transfer(0, write, address, WORD, data);
    run_transfers(1);
    error = response_error[0];
    read  = response_data[0];
  endtask

  task automatic expect_okay(input logic write, input logic [11:0] address, input logic [31:0] data);
    logic        error;
    logic [31:0] read;
    single(write, address, data, error, read);
    if (error) begin
      fail($sformatf("access to %h answered ERROR", address));
    end
  endtask

  // Read checked against the model only
  task automatic model_read_check(input logic [11:0] address);
    logic        error;
    logic [31:0] read;
    single(1'b0, address, 32'd0, error, read);
    if (error) begin
      fail($sformatf("read of %h answered ERROR", address));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value);
    logic        error;
    logic [31:0] read;
    single(1'b0, address, 32'd0, error, read);
    if (error || read !== value) begin
      fail($sformatf("read of %h gave %b %h, expected %h", address, error, read, value));
    end
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  task automatic test_register_map();
    logic        error;
    logic [31:0] read;

    event_percent = 0;
    repeat (4) @(negedge clk);

    expect_read(12'h01C, ID_VALUE);
    expect_okay(1'b1, 12'h000, 32'hFFFF_FFFF);
    expect_read(12'h000, 32'h0000_0107);
    expect_okay(1'b1, 12'h004, 32'hFFFF_FFF5);
    expect_read(12'h004, 32'h0000_0005);
    expect_okay(1'b1, 12'h01C, 32'h1234_5678);
    expect_read(12'h01C, ID_VALUE);
    for (int word = 3; word <= 6; word++) begin
      expect_okay(1'b1, 12'(4 * word), 32'hA5A5_0000 + word);
      expect_read(12'(4 * word), 32'hA5A5_0000 + word);
    end

    // Byte lanes ignored, unmapped words read zero
    expect_read(12'h003, 32'h0000_0107);
    expect_okay(1'b1, 12'h020, 32'hFFFF_FFFF);
    expect_read(12'h020, 32'd0);
    expect_read(12'hFFC, 32'd0);

    // Sizes other than a word answer ERROR without a crossing
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        int rises;
        rises = request_rises;
        set_transfer(0, 1'b1, 12'h000, 3'(size), 32'd0);
        run_transfers(1);
        if (!response_error[0] || request_rises != rises) begin
          fail($sformatf("size %0d not answered by a local ERROR", size));
        end
      end
    end
    expect_read(12'h000, 32'h0000_0107);

    // Back to back, with an ERROR in the middle
    set_transfer(0, 1'b1, 12'h000, WORD, 32'h0000_0003);
    set_transfer(1, 1'b0, 12'h000, WORD, 32'd0);
    set_transfer(2, 1'b1, 12'h004, 3'b001, 32'd0);
    set_transfer(3, 1'b0, 12'h01C, WORD, 32'd0);
    set_transfer(4, 1'b1, 12'h004, WORD, 32'h0000_000A);
    set_transfer(5, 1'b0, 12'h004, WORD, 32'd0);
    run_transfers(6);
    if (response_data[1] !== 32'h3 || !response_error[2] || response_data[3] !== ID_VALUE
        || response_data[5] !== 32'hA) begin
      fail("back-to-back transfers");
    end

    // IDLE and BUSY answer OKAY with no wait state
    for (int step = 0; step < 12; step++) begin
      @(negedge hclk);
      hsel   = 1'b1;
      htrans = (step % 2 == 0) ? IDLE_TRANSFER : BUSY_TRANSFER;
      haddr  = 12'h000;
      hwrite = 1'b1;
      hsize  = WORD;
      if (step > 0 && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        fail("IDLE or BUSY transfer not answered OKAY at once");
      end
    end
    @(negedge hclk);
    hsel = 1'b0;
    single(1'b0, 12'h000, 32'd0, error, read);
    if (read !== 32'h3) begin
      fail("IDLE or BUSY transfer wrote a register");
    end
    $display("register map done, errors %0d", errors);
  endtask

  // Writes and events in the same cycles
  task automatic test_events();
    event_percent = 40;
    for (int round = 0; round < 60; round++) begin
      int word;
      word = $urandom_range(0, 8);
      if ($urandom_range(0, 1) == 1) begin
        expect_okay(1'b1, 12'(4 * word), $urandom);
      end else begin
        model_read_check(12'(4 * word));
      end
    end
    event_percent = 100;
    for (int round = 0; round < 20; round++) begin
      expect_okay(1'b1, 12'(4 * $urandom_range(2, 6)), $urandom);
      model_read_check(12'(4 * $urandom_range(2, 6)));
    end
    event_percent = 0;
    repeat (4) @(negedge clk);
    for (int word = 0; word < 8; word++) begin
      expect_read(12'(4 * word), model_value(10'(word)));
    end

    // An event in the cycle of a write: the written count and the set flag win
    for (int word = 3; word <= 6; word++) begin
      hold_events = 1'b1;
      expect_okay(1'b1, 12'(4 * word), 32'h0000_1000);
      expect_read(12'(4 * word), 32'h0000_1000);
    end
    hold_events = 1'b1;
    expect_okay(1'b1, 12'h008, 32'h0000_000F);
    expect_read(12'h008, 32'h0000_0005);
    expect_okay(1'b1, 12'h008, 32'h0000_000F);
    expect_read(12'h008, 32'h0000_0000);
    $display("events done, errors %0d", errors);
  endtask

  // rst_n pulses during a pending write, at many phases
  task automatic test_core_reset();
    int okay_count;
    int error_count;
    int taken_count;

    okay_count  = 0;
    error_count = 0;
    taken_count = 0;
    event_percent = 10;

    for (int length_index = 0; length_index < 3; length_index++) begin
      int length;
      length = (length_index == 2) ? 4 : length_index + 1;
      for (int delay = 0; delay < 40; delay++) begin
        int performs_before;
        logic [31:0] value;
        value  = 32'h0000_0100 | 32'(delay % 7 + 1);
        performs_before = performs;
        set_transfer(0, 1'b1, 12'h000, WORD, value);
        fork
          run_transfers(1);
          begin
            repeat (delay) @(negedge clk);
            rst_n = 1'b0;
            repeat (length) @(negedge clk);
            rst_n = 1'b1;
          end
        join
        repeat (30) @(negedge clk);
        if (response_error[0]) begin
          error_count++;
          if (performs != performs_before) begin
            fail("write performed behind an ERROR response");
          end
        end else begin
          okay_count++;
          if (performs != performs_before + 1) begin
            fail($sformatf("write performed %0d times behind OKAY", performs - performs_before));
          end
        end
        if (performs_after_reset > 0) begin
          taken_count++;
        end
        expect_read(12'h000, (performs_after_reset > 0) ? value : 32'd0);
      end
    end

    // An access in the first cycle after a reset ends
    for (int length = 1; length <= 4; length++) begin
      @(negedge clk);
      rst_n = 1'b0;
      repeat (length) @(negedge clk);
      rst_n = 1'b1;
      @(negedge hclk);
      expect_okay(1'b1, 12'h004, 32'(length));
      expect_read(12'h004, 32'(length));
    end
    $display("core reset done: %0d OKAY, %0d ERROR, %0d written after the reset, errors %0d",
             okay_count, error_count, taken_count, errors);
    if (okay_count == 0 || error_count == 0) begin
      fail("core reset sweep missed a response kind");
    end
  endtask

  // hresetn for one cycle while the acknowledge is high, then a read at once
  task automatic test_fabric_reset();
    int high_cases;
    high_cases = 0;
    event_percent = 0;

    for (int offset = 0; offset < 6; offset++) begin
      expect_okay(1'b1, 12'h000, 32'h0000_0105);
      expect_okay(1'b1, 12'h004, 32'h0000_0003);

      // Write TRAP_EN by hand, so that the reset can cut it
      @(negedge hclk);
      hsel   = 1'b1;
      htrans = NONSEQ_TRANSFER;
      haddr  = 12'h004;
      hwrite = 1'b1;
      hsize  = WORD;
      expect_write = 1'b1;
      expect_word  = 10'd1;
      expect_data  = 32'h0000_000C;
      @(negedge hclk);
      hsel   = 1'b0;
      htrans = IDLE_TRANSFER;
      hwdata = 32'h0000_000C;
      while (acknowledge !== 1'b1) begin
        @(negedge hclk);
      end
      repeat (offset / 2) @(negedge hclk);
      if (acknowledge === 1'b1) begin
        high_cases++;
      end
      hresetn = 1'b0;
      @(negedge hclk);
      hresetn = 1'b1;
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail("AHB side not idle after hresetn");
      end

      // A read in the first cycle after the reset gets its own data
      expect_read(12'h000, 32'h0000_0105);
      expect_read(12'h004, 32'h0000_000C);
    end

    // hresetn while a request waits for its acknowledge
    for (int offset = 0; offset < 8; offset++) begin
      @(negedge hclk);
      hsel   = 1'b1;
      htrans = NONSEQ_TRANSFER;
      haddr  = 12'h00C;
      hwrite = 1'b1;
      hsize  = WORD;
      expect_write = 1'b1;
      expect_word  = 10'd3;
      expect_data  = 32'(offset);
      @(negedge hclk);
      hsel   = 1'b0;
      htrans = IDLE_TRANSFER;
      hwdata = 32'(offset);
      repeat (offset) @(negedge hclk);
      hresetn = 1'b0;
      @(negedge hclk);
      hresetn = 1'b1;

      // The cut write may still be performed, so wait for it to settle
      repeat (4) @(negedge hclk);
      expect_read(12'h01C, ID_VALUE);
    end
    $display("fabric reset done: %0d resets with the acknowledge high, errors %0d",
             high_cases, errors);
    if (high_cases < 3) begin
      fail("too few resets while the acknowledge was high");
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int seed;

  initial begin
    seed = SEED;
    void'($urandom(seed));
    performs      = 0;
    request_rises = 0;
    event_percent = 0;
    model_read    = '0;
    hsel          = 1'b0;
    htrans        = IDLE_TRANSFER;
    haddr         = '0;
    hwrite        = 1'b0;
    hsize         = WORD;
    hwdata        = '0;

    // Both resets at power-up
    rst_n   = 1'b0;
    hresetn = 1'b0;
    repeat (3) @(negedge hclk);
    rst_n   = 1'b1;
    hresetn = 1'b1;

    test_register_map();
    test_events();
    test_core_reset();
    test_fabric_reset();

    if (errors == 0) begin
      $display("AHB PASS");
    end else begin
      $display("AHB FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("AHB FAIL (watchdog)");
    $finish;
  end

endmodule
