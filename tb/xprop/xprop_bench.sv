// ============================================================================
// xprop_bench.sv  Unknown outputs after each reset, four-state
// ============================================================================

`timescale 1ns/1ps

module xprop_bench;

  localparam realtime     CLK_HALF        = 0.5555;
  localparam realtime     HCLK_HALF       = 1.6665;
  localparam realtime     HCLK_PHASE      = 0.3;
  localparam realtime     DRIVE_DELAY     = 0.1;
  localparam int          POWER_UP_CYCLES = 8;
  localparam int          CORE_CYCLES     = 2;
  localparam int          FABRIC_CYCLES   = 1;
  localparam int          SETTLE_CYCLES   = 60;
  localparam int          RESPONSE_LIMIT  = 64;
  localparam logic [11:0] ID_OFFSET       = 12'h01C;
  localparam logic [31:0] ID_VALUE        = 32'h4446_5531;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         iss_valid;
  logic         iss_ready;
  logic         iss_op;
  logic [2:0]   iss_rm;
  logic [7:0]   iss_dst;
  logic [7:0]   iss_src_a;
  logic [7:0]   iss_src_b;
  logic         iss_src_a_ready;
  logic         iss_src_b_ready;
  logic [5:0]   iss_store_id;
  logic         wk_valid;
  logic [7:0]   wk_tag;
  logic         gnt_valid;
  logic         gnt_op;
  logic [7:0]   gnt_dst;
  logic         ld_valid;
  logic         ld_ready;
  logic [7:0]   ld_tag;
  logic [127:0] ld_data;
  logic         res_valid;
  logic [7:0]   res_tag;
  logic [127:0] res_data;
  logic [3:0]   res_flags;
  logic         res_trap;
  logic         st_valid;
  logic [5:0]   st_id;
  logic [127:0] st_data;
  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic         hwrite;
  logic         hready;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  dfu dut (
    .clk             (clk),
    .rst_n           (rst_n),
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
    .gnt_valid       (gnt_valid),
    .gnt_op          (gnt_op),
    .gnt_dst         (gnt_dst),
    .ld_valid        (ld_valid),
    .ld_ready        (ld_ready),
    .ld_tag          (ld_tag),
    .ld_data         (ld_data),
    .res_valid       (res_valid),
    .res_tag         (res_tag),
    .res_data        (res_data),
    .res_flags       (res_flags),
    .res_trap        (res_trap),
    .st_valid        (st_valid),
    .st_id           (st_id),
    .st_data         (st_data),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .hwrite          (hwrite),
    .hready          (hready),
    .haddr           (haddr),
    .htrans          (htrans),
    .hsize           (hsize),
    .hburst          (hburst),
    .hprot           (hprot),
    .hwdata          (hwdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE);
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------

  // A reset takes effect at the first edge of its clock that samples it low,
  // so its domain's outputs are checked from the cycle after that edge. The
  // check then runs in every cycle to the end: through the reset, the 60 clk
  // cycles after it and one read of ID. Values are taken at the rising edge,
  // before the design's registers update.
  string phase = "power_up";
  bit    clk_armed;
  bit    hclk_armed;
  int    clk_checked;
  int    hclk_checked;
  int    unknowns;
  int    clk_cycle;
  int    hclk_cycle;

  task automatic check_known(input string domain, input int cycle, input string name, input logic [127:0] value,
                             input int width);
    logic [127:0] mask;
    mask = (width == 128) ? '1 : ((128'd1 << width) - 128'd1);
    if (^(value & mask) === 1'bx) begin
      unknowns++;
      $display("UNKNOWN %s %s %0d %s %h", phase, domain, cycle, name, value & mask);
    end
  endtask

  always @(posedge clk) begin
    clk_cycle++;
    if (clk_armed) begin
      clk_checked++;
      check_known("clk", clk_cycle, "iss_ready", iss_ready, 1);
      check_known("clk", clk_cycle, "gnt_valid", gnt_valid, 1);
      check_known("clk", clk_cycle, "ld_ready",  ld_ready,  1);
      check_known("clk", clk_cycle, "res_valid", res_valid, 1);
      check_known("clk", clk_cycle, "st_valid",  st_valid,  1);
      check_known("clk", clk_cycle, "gnt_op",    gnt_op,    1);
      check_known("clk", clk_cycle, "gnt_dst",   gnt_dst,   8);
      check_known("clk", clk_cycle, "res_tag",   res_tag,   8);
      check_known("clk", clk_cycle, "res_flags", res_flags, 4);
      check_known("clk", clk_cycle, "res_trap",  res_trap,  1);
      check_known("clk", clk_cycle, "st_id",     st_id,     6);
    end
    if (rst_n === 1'b0) begin
      clk_armed <= 1'b1;
    end
  end

  always @(posedge hclk) begin
    hclk_cycle++;
    if (hclk_armed) begin
      hclk_checked++;
      check_known("hclk", hclk_cycle, "hreadyout", hreadyout, 1);
      check_known("hclk", hclk_cycle, "hresp",     hresp,     1);
    end
    if (hresetn === 1'b0) begin
      hclk_armed <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  task automatic idle_inputs();
    iss_valid       = 1'b0;
    iss_op          = 1'b0;
    iss_rm          = '0;
    iss_dst         = '0;
    iss_src_a       = '0;
    iss_src_b       = '0;
    iss_src_a_ready = 1'b0;
    iss_src_b_ready = 1'b0;
    iss_store_id    = '0;
    wk_valid        = 1'b0;
    wk_tag          = '0;
    ld_valid        = 1'b0;
    ld_tag          = '0;
    ld_data         = '0;
    hsel            = 1'b0;
    hwrite          = 1'b0;
    hready          = 1'b1;
    haddr           = '0;
    htrans          = 2'b00;
    hsize           = 3'b010;
    hburst          = '0;
    hprot           = '0;
    hwdata          = '0;
    scan_en         = 1'b0;
    scan_mode       = 1'b0;
    scan_in         = '0;
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  // One read of ID. hrdata is defined only in the OKAY cycle of a read, so
  // it is checked there alone.
  task automatic read_id();
    int waited;
    hclk_cycles(1);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = ID_OFFSET;
    hwrite = 1'b0;
    hsize  = 3'b010;
    hclk_cycles(1);
    hsel   = 1'b0;
    htrans = 2'b00;
    haddr  = '0;
    waited = 0;
    forever begin
      @(posedge hclk);
      waited++;
      if (hreadyout === 1'b1 || waited >= RESPONSE_LIMIT) begin
        break;
      end
    end
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      unknowns++;
      $display("UNKNOWN %s hclk %0d read_response hreadyout=%b hresp=%b after %0d cycles",
               phase, hclk_cycle, hreadyout, hresp, waited);
    end else begin
      check_known("hclk", hclk_cycle, "hrdata", hrdata, 32);
      if (hrdata !== ID_VALUE) begin
        $display("NOTE %s ID read returned %h", phase, hrdata);
      end
    end
    #(DRIVE_DELAY);
  endtask

  task automatic end_phase();
    $display("PHASE %s clk_cycles=%0d hclk_cycles=%0d unknowns=%0d", phase, clk_checked, hclk_checked,
             unknowns);
    clk_checked  = 0;
    hclk_checked = 0;
    unknowns     = 0;
  endtask

  initial begin
    idle_inputs();

    // Power-up, every register and macro word unknown. rst_n is held low for
    // eight cycles, the shortest power-up reset allowed.
    rst_n   = 1'b0;
    hresetn = 1'b0;
    clk_cycles(POWER_UP_CYCLES);
    rst_n = 1'b1;
    hclk_cycles(FABRIC_CYCLES);
    hresetn = 1'b1;
    clk_cycles(SETTLE_CYCLES);
    read_id();
    end_phase();

    // Core reset alone
    phase = "core_reset";
    clk_cycles(1);
    rst_n = 1'b0;
    clk_cycles(CORE_CYCLES);
    rst_n = 1'b1;
    clk_cycles(SETTLE_CYCLES);
    read_id();
    end_phase();

    // Fabric reset alone
    phase = "fabric_reset";
    hclk_cycles(1);
    hresetn = 1'b0;
    hclk_cycles(FABRIC_CYCLES);
    hresetn = 1'b1;
    clk_cycles(SETTLE_CYCLES);
    read_id();
    end_phase();

    // Both together
    phase = "both_resets";
    clk_cycles(1);
    rst_n   = 1'b0;
    hresetn = 1'b0;
    hclk_cycles(FABRIC_CYCLES);
    hresetn = 1'b1;
    clk_cycles(CORE_CYCLES);
    rst_n = 1'b1;
    clk_cycles(SETTLE_CYCLES);
    read_id();
    end_phase();

    $display("XPROP DONE");
    $finish;
  end

endmodule
