// ============================================================================
// dfu_tb.sv  Self-checking top-level testbench of dfu
// ============================================================================

`timescale 1ns/1ps

module dfu_tb;

  // ==========================================================================
  // Limits and encodings
  // ==========================================================================

  localparam int           RING          = 64;
  localparam int           MAX_CYCLES    = 65536;
  localparam int           FILE_LINES    = 2000;
  localparam int           FILES         = 7;
  localparam int           NO_CYCLE      = -1000000;
  localparam int           FAR_CYCLE     = 1000000000;
  localparam int           QUEUE_DEPTH   = 8;
  localparam logic [31:0]  ID_VALUE      = 32'h4446_5531;
  localparam logic [127:0] DECIMAL_ONE   = {1'b0, 5'b01000, 12'h820, 110'd1};

  localparam int           FILE_RANDOM    = 0;
  localparam int           FILE_SPECIAL   = 1;
  localparam int           FILE_ROUND     = 2;
  localparam int           FILE_REDUNDANT = 3;
  localparam int           FILE_EDGE      = 4;
  localparam int           FILE_LENGTH    = 5;
  localparam int           FILE_CARRY     = 6;

  localparam int           REG_MODE        = 0;
  localparam int           REG_TRAP_EN     = 1;
  localparam int           REG_FLAGS       = 2;
  localparam int           REG_MUL_COUNT   = 3;
  localparam int           REG_STORE_COUNT = 4;
  localparam int           REG_LOAD_COUNT  = 5;
  localparam int           REG_TRAP_COUNT  = 6;
  localparam int           REG_ID          = 7;

  // ==========================================================================
  // Run options
  // ==========================================================================

  string test_name    = "workload";
  string case_folder  = "tests/cases";
  real   clock_period = 1.111;
  real   fabric_period;
  bit    trace_on     = 0;
  int    seed         = 1;
  int    error_limit  = 10;
  bit    setup_done   = 0;

  initial begin : options
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("period_ns=%f", clock_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    trace_on      = $test$plusargs("trace");
    fabric_period = 3.0 * clock_period * 1.0041421356;
    void'($value$plusargs("fabric_ns=%f", fabric_period));
    void'($urandom(seed));
    setup_done    = 1;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk  = 1'b0;
  logic hclk = 1'b0;

  // Fabric edges are moved at least 6 ps clear of every core edge, so
  // that neither domain samples the other on a shared time step.
  function automatic real clear_of_core_edges(input real edge_time);
    real half;
    real phase;
    half  = clock_period / 2.0;
    phase = edge_time - half * $floor(edge_time / half);
    if (phase < 0.006)
      return edge_time + 0.012;
    if (phase > half - 0.006)
      return edge_time + (half - phase) + 0.012;
    return edge_time;
  endfunction

  initial begin : core_clock
    longint edge_index;
    wait (setup_done);
    edge_index = 0;
    forever begin
      #((edge_index + 0.5) * clock_period - $realtime);
      clk = 1'b1;
      #((edge_index + 1.0) * clock_period - $realtime);
      clk = 1'b0;
      edge_index++;
    end
  end

  initial begin : fabric_clock
    longint edge_index;
    real    start;
    wait (setup_done);
    start      = 0.7071 * clock_period;
    edge_index = 0;
    forever begin
      #(clear_of_core_edges(start + edge_index * fabric_period) - $realtime);
      hclk = 1'b1;
      #(clear_of_core_edges(start + (edge_index + 0.5) * fabric_period) - $realtime);
      hclk = 1'b0;
      edge_index++;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         rst_n           = 1'b0;
  logic         iss_valid       = 1'b0;
  wire          iss_ready;
  logic         iss_op          = 1'b0;
  logic [2:0]   iss_rm          = '0;
  logic [7:0]   iss_dst         = '0;
  logic [7:0]   iss_src_a       = '0;
  logic [7:0]   iss_src_b       = '0;
  logic         iss_src_a_ready = 1'b0;
  logic         iss_src_b_ready = 1'b0;
  logic [5:0]   iss_store_id    = '0;
  logic         wk_valid        = 1'b0;
  logic [7:0]   wk_tag          = '0;
  wire          gnt_valid;
  wire          gnt_op;
  wire  [7:0]   gnt_dst;
  logic         ld_valid        = 1'b0;
  wire          ld_ready;
  logic [7:0]   ld_tag          = '0;
  logic [127:0] ld_data         = '0;
  wire          res_valid;
  wire  [7:0]   res_tag;
  wire  [127:0] res_data;
  wire  [3:0]   res_flags;
  wire          res_trap;
  wire          st_valid;
  wire  [5:0]   st_id;
  wire  [127:0] st_data;
  logic         hresetn         = 1'b0;
  logic         hsel            = 1'b0;
  logic         hwrite          = 1'b0;
  wire          hready;
  logic [11:0]  haddr           = '0;
  logic [1:0]   htrans          = '0;
  logic [2:0]   hsize           = 3'b010;
  logic [2:0]   hburst          = '0;
  logic [3:0]   hprot           = '0;
  logic [31:0]  hwdata          = '0;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;
  logic         scan_en         = 1'b0;
  logic         scan_mode       = 1'b0;
  logic [7:0]   scan_in         = '0;
  wire  [7:0]   scan_out;

  // Another MUL_GROUPS is set through DFU_MUL_GROUPS, because Verilator
  // takes command-line parameters for the top module only. Sign-off builds
  // the bench without the define, so its runs use the RTL's own value.
`ifdef DFU_MUL_GROUPS
  dfu #(.MUL_GROUPS(`DFU_MUL_GROUPS)) dut (
`else
  dfu dut (
`endif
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

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  int error_count = 0;
  int cycle       = 0;

  function automatic void fail(input string text);
    error_count++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  // The flow drops the setup check from scan_en, which rests on scan_en and
  // scan_mode staying 0 through functional operation. Only the capture
  // phase at the end of the core_reset run raises scan_mode.
  bit capture_on = 0;

  always @(posedge clk) begin
    if (scan_en !== 1'b0 || (scan_mode !== 1'b0 && !capture_on)) begin
      fail($sformatf("scan_en %b, scan_mode %b in functional operation", scan_en, scan_mode));
    end
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [391:0] vectors     [FILES * FILE_LINES];
  int           file_count  [FILES];
  string        file_names  [FILES] = '{"mul_random", "mul_special", "mul_round",
                                        "mul_redundant", "mul_edge", "mul_length",
                                        "mul_carry"};

  function automatic logic [127:0] vector_a(input int index);
    return vectors[index][391:264];
  endfunction

  function automatic logic [127:0] vector_b(input int index);
    return vectors[index][263:136];
  endfunction

  function automatic logic [2:0] vector_code(input int index);
    return vectors[index][134:132];
  endfunction

  function automatic logic [127:0] vector_result(input int index);
    return vectors[index][131:4];
  endfunction

  function automatic logic [3:0] vector_flags(input int index);
    return vectors[index][3:0];
  endfunction

  // Unused lines keep bit 135 set, which no vector line has.
  task automatic load_vectors();
    string path;
    for (int file = 0; file < FILES; file++) begin
      for (int line = 0; line < FILE_LINES; line++)
        vectors[file * FILE_LINES + line] = '1;
      path = {case_folder, "/", file_names[file], ".hex"};
      $readmemh(path, vectors, file * FILE_LINES);
      file_count[file] = 0;
      while (file_count[file] < FILE_LINES && !vectors[file * FILE_LINES + file_count[file]][135])
        file_count[file]++;
      if (file_count[file] == 0)
        fail($sformatf("no vectors read from %s", path));
    end
  endtask

  // Two codes give one result when they are equal or both round to
  // nearest even (code 7 with MODE holding 7).
  function automatic bit same_rounding(input logic [2:0] first, input logic [2:0] second);
    return first == second || ((first == 0 || first == 7) && (second == 0 || second == 7));
  endfunction

  function automatic int vector_for_code(input int index, input logic [2:0] code);
    int file;
    if (same_rounding(vector_code(index), code))
      return index;
    file = index / FILE_LINES;
    for (int line = 0; line < file_count[file]; line++) begin
      int other;
      other = file * FILE_LINES + line;
      if (vectors[other][391:136] == vectors[index][391:136] && same_rounding(vector_code(other), code))
        return other;
    end
    return -1;
  endfunction

  `include "dfu_tb_core.svh"
  `include "dfu_tb_ahb.svh"
  `include "dfu_tb_tests.svh"

endmodule
