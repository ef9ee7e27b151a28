// ============================================================================
// dfu_rf.sv  Register file, two read copies of four banks
// ============================================================================

module dfu_rf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         test_enable,

  // Read launch, grant cycle
  input  logic [5:0]   read_row_a,
  input  logic [3:0]   read_bank_a,
  input  logic [5:0]   read_row_b,
  input  logic [3:0]   read_bank_b,

  // Operand and store data registers, loaded at the end of the read cycle
  input  logic         load_operands,
  input  logic         load_store,
  output logic [127:0] operand_a,
  output logic [127:0] operand_b,
  output logic [127:0] store_data,

  // Result write
  input  logic         result_write,
  input  logic [7:0]   result_tag,
  input  logic [127:0] result_data_a,
  input  logic [127:0] result_data_b,
  input  logic         result_due,

  // Load return
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [7:0]   ld_tag,
  input  logic [127:0] ld_data
);

  localparam int COPIES = 2;
  localparam int BANKS  = 4;

  // --------------------------------------------------------------------------
  // Load write register
  // --------------------------------------------------------------------------

  // Not reset, so that a load accepted in the cycle before a core reset is
  // still written in the cycle after it.
  logic         load_accept;
  logic         load_valid;
  logic         load_clk;
  logic [7:0]   load_tag;
  logic [127:0] load_data;

  assign load_accept = ld_valid & ld_ready;

  always_ff @(posedge clk) begin
    load_valid <= load_accept;
    ld_ready   <= rst_n & ~result_due;
  end

  dfu_icg load_gate (
    .clk         (clk),
    .enable      (load_accept),
    .test_enable (test_enable),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_tag  <= ld_tag;
    load_data <= ld_data;
  end

  // --------------------------------------------------------------------------
  // Write port
  // --------------------------------------------------------------------------

  // Results win. The load handshake keeps the two apart in any case.
  logic                          write_valid;
  logic [7:0]                    write_tag;
  logic [COPIES-1:0][127:0]      write_data;
  logic [BANKS-1:0]              write_bank;

  assign write_valid   = result_write | load_valid;
  assign write_tag     = result_write ? result_tag    : load_tag;
  assign write_data[0] = result_write ? result_data_a : load_data;
  assign write_data[1] = result_write ? result_data_b : load_data;

  // Scan mode holds every write off
  assign write_bank = {BANKS{write_valid & ~scan_mode}} & (4'b0001 << write_tag[7:6]);

  // --------------------------------------------------------------------------
  // Macros and bank select
  // --------------------------------------------------------------------------

  logic [COPIES-1:0][5:0]   read_row;
  logic [COPIES-1:0][3:0]   read_bank;
  logic [COPIES-1:0][127:0] selected;

  assign read_row[0]  = read_row_a;
  assign read_row[1]  = read_row_b;
  assign read_bank[0] = read_bank_a;
  assign read_bank[1] = read_bank_b;

  for (genvar copy = 0; copy < COPIES; copy++) begin : read_copy
    logic [BANKS-1:0][127:0] read_data;
    logic [BANKS-1:0]        bank_select;
    logic [127:0]            bank_data;

    for (genvar bank = 0; bank < BANKS; bank++) begin : bank_pair
      // Each bank of a copy has a read gate and a write gate, which clock its
      // two macros only in a cycle in which they read or write. The enables
      // are the macros' own: the read enable comes from the select in the
      // grant cycle and the write enable from the write registers. Scan mode
      // keeps both gates closed, so the macros take no clock in shift or
      // capture; the test enables are tied low for that reason. A macro that
      // takes no edge holds its read data, as it does when not enabled.
      logic read_clk;
      logic write_clk;

      dfu_icg read_gate (
        .clk         (clk),
        .enable      (read_bank[copy][bank] & ~scan_mode),
        .test_enable (1'b0),
        .gated_clk   (read_clk)
      );

      dfu_icg write_gate (
        .clk         (clk),
        .enable      (write_bank[bank]),
        .test_enable (1'b0),
        .gated_clk   (write_clk)
      );

      dfu_rf_macro lower (
        .read_clk     (read_clk),
        .write_clk    (write_clk),
        .read_enable  (read_bank[copy][bank]),
        .read_row     (read_row[copy]),
        .read_data    (read_data[bank][63:0]),
        .write_enable (write_bank[bank]),
        .write_row    (write_tag[5:0]),
        .write_data   (write_data[copy][63:0])
      );

      dfu_rf_macro upper (
        .read_clk     (read_clk),
        .write_clk    (write_clk),
        .read_enable  (read_bank[copy][bank]),
        .read_row     (read_row[copy]),
        .read_data    (read_data[bank][127:64]),
        .write_enable (write_bank[bank]),
        .write_row    (write_tag[5:0]),
        .write_data   (write_data[copy][127:64])
      );
    end

    // Only the bank that was read is selected, so the others may hold any data
    always_ff @(posedge clk) begin
      bank_select <= read_bank[copy];
    end

    always_comb begin
      bank_data = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_data = bank_data | ({128{bank_select[bank]}} & read_data[bank]);
      end
    end

    assign selected[copy] = bank_data;
  end

  // --------------------------------------------------------------------------
  // Operand and store data registers
  // --------------------------------------------------------------------------

  logic operand_clk;
  logic store_clk;

  dfu_icg operand_gate (
    .clk         (clk),
    .enable      (load_operands),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a <= selected[0];
    operand_b <= selected[1];
  end

  // Copy A feeds the store data, placed near the north pins
  dfu_icg store_gate (
    .clk         (clk),
    .enable      (load_store),
    .test_enable (test_enable),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_data <= selected[0];
  end

endmodule
