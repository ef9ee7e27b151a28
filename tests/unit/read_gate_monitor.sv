// ============================================================================
// read_gate_monitor.sv  Read clock of a multiply granted on arrival
// ============================================================================

module read_gate_monitor (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  scan_mode,
  input logic                  iss_valid,
  input logic                  iss_ready,
  input logic                  iss_op,
  input logic [7:0]            iss_src_a,
  input logic [7:0]            iss_src_b,
  input logic                  iss_src_a_ready,
  input logic                  iss_src_b_ready,
  input logic [7:0]            entry_valid,
  input logic [7:0]            grant,
  input logic [1:0][5:0]       read_row,
  input logic [1:0][3:0]       read_bank,
  input logic [1:0][3:0]       read_clk,
  input logic [1:0][127:0]     selected,
  input logic [3:0]            write_bank,
  input logic [7:0]            write_tag,
  input logic [1:0][127:0]     write_data
);

  // --------------------------------------------------------------------------
  // Register contents
  // --------------------------------------------------------------------------

  // Kept from the write port alone, so that the macros are not asked
  logic [127:0] contents [2][256];

  always @(posedge clk) begin
    if (|write_bank) begin
      contents[0][write_tag] <= write_data[0];
      contents[1][write_tag] <= write_data[1];
    end
  end

  // --------------------------------------------------------------------------
  // Case
  // --------------------------------------------------------------------------

  // A multiply with both sources ready, accepted into an empty queue in
  // cycle t - 1 and granted in cycle t
  int           edges    = 0;
  int           reached  = 0;
  int           failures = 0;
  logic         arrived  = 1'b0;
  logic [7:0]   arrived_src [2];
  logic         checking = 1'b0;
  logic [3:0]   checked_bank [2];
  logic [127:0] expected [2];
  logic [7:0]   expected_tag [2];

  function automatic void fail(input string text);
    failures++;
    $display("CASE FAIL read_gate edge %0d: %s", edges, text);
  endfunction

  always @(posedge clk) begin
    edges++;
    arrived        <= rst_n & iss_valid & iss_ready & ~|entry_valid & ~iss_op
                    & iss_src_a_ready & iss_src_b_ready;
    arrived_src[0] <= iss_src_a;
    arrived_src[1] <= iss_src_b;

    checking <= 1'b0;
    if (arrived && rst_n && !scan_mode && |grant) begin
      checking <= 1'b1;
      for (int copy = 0; copy < 2; copy++) begin
        if (read_row[copy] != arrived_src[copy][5:0]
            || read_bank[copy] != 4'b0001 << arrived_src[copy][7:6]) begin
          fail($sformatf("copy %0d reads row %0d of banks %b, not register %0d", copy,
                         read_row[copy], read_bank[copy], arrived_src[copy]));
        end
        checked_bank[copy] <= read_bank[copy];
        expected[copy]     <= contents[copy][arrived_src[copy]];
        expected_tag[copy] <= arrived_src[copy];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read clock and operand, half a cycle after the edge
  // --------------------------------------------------------------------------

  logic [1:0][3:0] clocked = '0;

  for (genvar copy = 0; copy < 2; copy++) begin : copy_edges
    for (genvar bank = 0; bank < 4; bank++) begin : bank_edges
      always @(posedge read_clk[copy][bank]) begin
        clocked[copy][bank] = 1'b1;
      end
    end
  end

  always @(negedge clk) begin
    if (checking) begin
      reached++;
      for (int copy = 0; copy < 2; copy++) begin
        if ((clocked[copy] & checked_bank[copy]) != checked_bank[copy]) begin
          fail($sformatf("copy %0d bank %b took no read clock", copy, checked_bank[copy]));
        end
        if ($isunknown(expected[copy])) begin
          fail($sformatf("copy %0d register %0d was never written", copy, expected_tag[copy]));
        end else if (selected[copy] !== expected[copy]) begin
          fail($sformatf("copy %0d register %0d read %h, expected %h", copy, expected_tag[copy],
                         selected[copy], expected[copy]));
        end
      end
    end
    clocked = '0;
  end

  final begin
    $display("CASE read_gate %0d reached, %0d failed", reached, failures);
  end

endmodule

// ============================================================================
// Binding
// ============================================================================

bind dfu read_gate_monitor read_gate_case (
  .clk             (clk),
  .rst_n           (rst_n),
  .scan_mode       (scan_mode),
  .iss_valid       (iss_valid),
  .iss_ready       (iss_ready),
  .iss_op          (iss_op),
  .iss_src_a       (iss_src_a),
  .iss_src_b       (iss_src_b),
  .iss_src_a_ready (iss_src_a_ready),
  .iss_src_b_ready (iss_src_b_ready),
  .entry_valid     (queue.entry_valid),
  .grant           (queue.grant),
  .read_row        ({read_row_b, read_row_a}),
  .read_bank       ({read_bank_b, read_bank_a}),
  .read_clk        ({register_file.read_copy[1].bank_pair[3].read_clk,
                     register_file.read_copy[1].bank_pair[2].read_clk,
                     register_file.read_copy[1].bank_pair[1].read_clk,
                     register_file.read_copy[1].bank_pair[0].read_clk,
                     register_file.read_copy[0].bank_pair[3].read_clk,
                     register_file.read_copy[0].bank_pair[2].read_clk,
                     register_file.read_copy[0].bank_pair[1].read_clk,
                     register_file.read_copy[0].bank_pair[0].read_clk}),
  .selected        (register_file.selected),
  .write_bank      (register_file.write_bank),
  .write_tag       (register_file.write_tag),
  .write_data      (register_file.write_data)
);
