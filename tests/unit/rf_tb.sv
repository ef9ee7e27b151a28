// ============================================================================
// rf_tb.sv  Unit testbench of the register file against a model
// ============================================================================

`timescale 1ns / 1ps

module rf_tb;

  parameter int CYCLES = 20000;
  parameter int SEED   = 1;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n;
  logic         scan_mode;
  logic [5:0]   read_row_a;
  logic [3:0]   read_bank_a;
  logic [5:0]   read_row_b;
  logic [3:0]   read_bank_b;
  logic         load_operands;
  logic         load_store;
  logic [127:0] operand_a;
  logic [127:0] operand_b;
  logic [127:0] store_data;
  logic         result_write;
  logic [7:0]   result_tag;
  logic [127:0] result_data_a;
  logic [127:0] result_data_b;
  logic         result_due;
  logic         ld_valid;
  logic         ld_ready;
  logic [7:0]   ld_tag;
  logic [127:0] ld_data;

  always #0.5 clk = ~clk;

  dfu_rf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .test_enable   (1'b0),
    .read_row_a    (read_row_a),
    .read_bank_a   (read_bank_a),
    .read_row_b    (read_row_b),
    .read_bank_b   (read_bank_b),
    .load_operands (load_operands),
    .load_store    (load_store),
    .operand_a     (operand_a),
    .operand_b     (operand_b),
    .store_data    (store_data),
    .result_write  (result_write),
    .result_tag    (result_tag),
    .result_data_a (result_data_a),
    .result_data_b (result_data_b),
    .result_due    (result_due),
    .ld_valid      (ld_valid),
    .ld_ready      (ld_ready),
    .ld_tag        (ld_tag),
    .ld_data       (ld_data)
  );

  // --------------------------------------------------------------------------
  // Model
  // --------------------------------------------------------------------------

  logic [127:0] copy_a [256];
  logic [127:0] copy_b [256];
  logic         written [256];

  // Last word read from each bank of a copy
  logic [127:0] held_a [4];
  logic [127:0] held_b [4];

  int           errors = 0;
  int           cycle  = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic logic [127:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Scheduled traffic
  logic         load_pending;
  logic [7:0]   load_pending_tag;
  logic [127:0] load_pending_data;
  logic [3:0]   result_plan;
  logic         expect_ready;

  // Reads launched one and two cycles ago
  logic         read_valid [2];
  logic         read_store [2];
  logic [7:0]   read_tag_a [2];
  logic [7:0]   read_tag_b [2];
  logic [127:0] read_value_a [2];
  logic [127:0] read_value_b [2];
  logic [127:0] expect_operand_a;
  logic [127:0] expect_operand_b;
  logic [127:0] expect_store;
  logic         have_operands = 1'b0;
  logic         have_store    = 1'b0;

  // Coverage counts
  int seen_collision;
  int seen_scan_hold;
  int seen_scan_read;
  int seen_reset_load;
  int seen_read_after_write;
  int seen_reads;

  logic [7:0] last_written_tag;
  logic       last_write_valid;

  // --------------------------------------------------------------------------
  // Cycle loop
  // --------------------------------------------------------------------------

  int reset_left;
  int seed;

  initial begin
    seed = SEED;
    void'($urandom(seed));
    for (int tag = 0; tag < 256; tag++) begin
      written[tag] = 1'b0;
    end
    seen_collision        = 0;
    seen_scan_hold        = 0;
    seen_scan_read        = 0;
    seen_reset_load       = 0;
    seen_read_after_write = 0;
    seen_reads            = 0;
    load_pending          = 1'b0;
    result_plan           = '0;
    reset_left            = 0;
    last_write_valid      = 1'b0;
    read_valid[0]         = 1'b0;
    read_valid[1]         = 1'b0;

    rst_n         = 1'b0;
    scan_mode     = 1'b0;
    read_row_a    = '0;
    read_bank_a   = '0;
    read_row_b    = '0;
    read_bank_b   = '0;
    load_operands = 1'b0;
    load_store    = 1'b0;
    result_write  = 1'b0;
    result_due    = 1'b0;
    ld_valid      = 1'b0;
    repeat (2) @(posedge clk);
    expect_ready = 1'b0;

    for (cycle = 0; cycle < CYCLES; cycle++) begin
      logic         accept;
      logic         write_now;
      logic [7:0]   write_tag;
      logic [127:0] write_a;
      logic [127:0] write_b;
      logic         launch;
      logic         launch_store;
      logic [7:0]   tag_a;
      logic [7:0]   tag_b;

      @(negedge clk);

      // Registered outputs
      if (ld_ready !== expect_ready) begin
        fail($sformatf("ld_ready %b, expected %b", ld_ready, expect_ready));
      end
      if (read_valid[1] && !read_store[1]
          && (operand_a !== read_value_a[1] || operand_b !== read_value_b[1])) begin
        fail($sformatf("operands of %h %h", read_tag_a[1], read_tag_b[1]));
      end
      if (read_valid[1] && read_store[1] && store_data !== read_value_a[1]) begin
        fail($sformatf("store data of %h", read_tag_a[1]));
      end
      if (read_valid[1] && !read_store[1]) begin
        expect_operand_a = read_value_a[1];
        expect_operand_b = read_value_b[1];
        have_operands    = 1'b1;
      end
      if (read_valid[1] && read_store[1]) begin
        expect_store = read_value_a[1];
        have_store   = 1'b1;
      end
      if (have_operands && (operand_a !== expect_operand_a || operand_b !== expect_operand_b)) begin
        fail("an operand register changed without a load");
      end
      if (have_store && store_data !== expect_store) begin
        fail("the store data register changed without a load");
      end

      // Result plan, two cycles ahead. Now and then a result is sent without
      // warning, so that it meets a load on the write port.
      result_plan = result_plan >> 1;
      if ($urandom_range(0, 99) < 20) begin
        result_plan[2] = 1'b1;
      end
      result_due = result_plan[2];
      if ($urandom_range(0, 99) < 3) begin
        result_plan[1] = 1'b1;
      end

      // Write in this cycle: result first, else the accepted load
      write_now = 1'b0;
      write_tag = '0;
      write_a   = '0;
      write_b   = '0;
      result_write = result_plan[0];
      if (result_plan[0]) begin
        result_tag    = 8'($urandom);
        result_data_a = random_data();
        result_data_b = random_data();
        write_now     = 1'b1;
        write_tag     = result_tag;
        write_a       = result_data_a;
        write_b       = result_data_b;
        if (load_pending) begin
          seen_collision++;
        end
      end else if (load_pending) begin
        write_now = 1'b1;
        write_tag = load_pending_tag;
        write_a   = load_pending_data;
        write_b   = load_pending_data;
      end

      scan_mode = ($urandom_range(0, 99) < 3);
      if (scan_mode && write_now) begin
        seen_scan_hold++;
      end

      // Reset pulses
      if (reset_left > 0) begin
        reset_left--;
        rst_n = 1'b0;
      end else if ($urandom_range(0, 999) < 5) begin
        reset_left = $urandom_range(0, 2);
        rst_n      = 1'b0;
      end else begin
        rst_n = 1'b1;
      end

      // Load return
      ld_valid = ($urandom_range(0, 99) < 40);
      ld_tag   = 8'($urandom);
      ld_data  = random_data();
      accept   = ld_valid & ld_ready;
      if (accept && !rst_n) begin
        seen_reset_load++;
      end

      // Read launch, never of the row written in this cycle
      launch       = ($urandom_range(0, 99) < 50);
      launch_store = ($urandom_range(0, 3) == 0);
      tag_a        = 8'($urandom);
      tag_b        = 8'($urandom);
      if ($urandom_range(0, 1) == 1 && last_write_valid) begin
        tag_a = last_written_tag;
      end
      if (write_now && (tag_a == write_tag || tag_b == write_tag)) begin
        launch = 1'b0;
      end
      if (launch && !written[tag_a]) begin
        launch = 1'b0;
      end
      if (launch && !launch_store && !written[tag_b]) begin
        launch = 1'b0;
      end
      read_row_a  = tag_a[5:0];
      read_bank_a = launch ? 4'b0001 << tag_a[7:6] : 4'b0000;
      read_row_b  = tag_b[5:0];
      read_bank_b = (launch && !launch_store) ? 4'b0001 << tag_b[7:6] : 4'b0000;
      if (launch && last_write_valid && tag_a == last_written_tag) begin
        seen_read_after_write++;
      end

      // Load registers take the read launched one cycle ago
      load_operands = read_valid[0] & !read_store[0];
      load_store    = read_valid[0] & read_store[0];

      @(posedge clk);

      // Model at the edge
      read_valid[1]   = read_valid[0];
      read_store[1]   = read_store[0];
      read_tag_a[1]   = read_tag_a[0];
      read_tag_b[1]   = read_tag_b[0];
      read_value_a[1] = read_value_a[0];
      read_value_b[1] = read_value_b[0];
      read_valid[0]   = launch;
      read_store[0]   = launch_store;
      read_tag_a[0]   = tag_a;
      read_tag_b[0]   = tag_b;
      // A read launched in scan mode clocks no macro, so the operand and
      // store registers take the word last read from that bank
      read_value_a[0] = scan_mode ? held_a[tag_a[7:6]] : copy_a[tag_a];
      read_value_b[0] = scan_mode ? held_b[tag_b[7:6]] : copy_b[tag_b];
      if (launch && scan_mode && held_a[tag_a[7:6]] !== copy_a[tag_a]) begin
        seen_scan_read++;
      end
      if (launch && !scan_mode) begin
        held_a[tag_a[7:6]] = copy_a[tag_a];
        if (!launch_store) begin
          held_b[tag_b[7:6]] = copy_b[tag_b];
        end
      end
      if (launch) begin
        seen_reads++;
      end

      last_write_valid = write_now & !scan_mode;
      last_written_tag = write_tag;
      if (write_now && !scan_mode) begin
        copy_a[write_tag]  = write_a;
        copy_b[write_tag]  = write_b;
        written[write_tag] = 1'b1;
      end

      load_pending      = accept;
      load_pending_tag  = ld_tag;
      load_pending_data = ld_data;
      expect_ready      = rst_n & !result_due;
    end

    $display("reads %0d, read after write %0d, collisions %0d, scan holds %0d, scan reads %0d, loads in reset %0d",
             seen_reads, seen_read_after_write, seen_collision, seen_scan_hold, seen_scan_read, seen_reset_load);
    if (seen_collision == 0 || seen_scan_hold == 0 || seen_scan_read == 0 || seen_reset_load == 0
        || seen_read_after_write == 0) begin
      fail("a case was never reached");
    end
    if (errors == 0) begin
      $display("RF PASS");
    end else begin
      $display("RF FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
