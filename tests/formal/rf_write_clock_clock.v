// ============================================================================
// rf_write_clock_clock.v  Clock and inputs of the write-clock proof
// ============================================================================

module rf_write_clock_clock (
  input         clk,
  input         rst_n,
  input         scan_mode,
  input [5:0]   read_row_a,
  input [3:0]   read_bank_a,
  input [5:0]   read_row_b,
  input [3:0]   read_bank_b,
  input         load_operands,
  input         load_store,
  input         result_write,
  input [7:0]   result_tag,
  input [127:0] result_data_a,
  input [127:0] result_data_b,
  input         result_due,
  input         ld_valid,
  input [7:0]   ld_tag,
  input [127:0] ld_data,
  input [5:0]   row
);

  // The clock starts low, so that every clock-gate latch is open in the
  // first step
  reg last_clk = 1'b1;

  // Every input comes from a register or port of the clk domain, so it
  // changes only in a step in which the clock rises
  wire [426:0] inputs = {rst_n, scan_mode, read_row_a, read_bank_a, read_row_b, read_bank_b,
                         load_operands, load_store, result_write, result_tag, result_data_a,
                         result_data_b, result_due, ld_valid, ld_tag, ld_data};
  reg  [426:0] last_inputs;
  reg  [5:0]   last_row;

  // The row under test is one row for the whole trace
  always @($global_clock) begin
    last_clk    <= clk;
    last_inputs <= inputs;
    last_row    <= row;
    assume (clk != last_clk);
    assume (row == last_row);
    if (!(clk && !last_clk)) begin
      assume (inputs == last_inputs);
    end
  end

  rf_write_clock proof (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .read_row_a    (read_row_a),
    .read_bank_a   (read_bank_a),
    .read_row_b    (read_row_b),
    .read_bank_b   (read_bank_b),
    .load_operands (load_operands),
    .load_store    (load_store),
    .result_write  (result_write),
    .result_tag    (result_tag),
    .result_data_a (result_data_a),
    .result_data_b (result_data_b),
    .result_due    (result_due),
    .ld_valid      (ld_valid),
    .ld_tag        (ld_tag),
    .ld_data       (ld_data),
    .row           (row)
  );

endmodule
