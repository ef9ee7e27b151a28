// ============================================================================
// rf_write_clock.sv  Register file against its macro-clock mutant
// ============================================================================

module rf_write_clock (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic [5:0]   read_row_a,
  input  logic [3:0]   read_bank_a,
  input  logic [5:0]   read_row_b,
  input  logic [3:0]   read_bank_b,
  input  logic         load_operands,
  input  logic         load_store,
  input  logic         result_write,
  input  logic [7:0]   result_tag,
  input  logic [127:0] result_data_a,
  input  logic [127:0] result_data_b,
  input  logic         result_due,
  input  logic         ld_valid,
  input  logic [7:0]   ld_tag,
  input  logic [127:0] ld_data,
  input  logic [5:0]   row
);

  logic [127:0] operand_a  [2];
  logic [127:0] operand_b  [2];
  logic [127:0] store_data [2];
  logic         ld_ready   [2];

  // Both copies see the same inputs, with the test enable at 0 as in
  // functional operation
  dfu_rf original (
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
    .operand_a     (operand_a[0]),
    .operand_b     (operand_b[0]),
    .store_data    (store_data[0]),
    .result_write  (result_write),
    .result_tag    (result_tag),
    .result_data_a (result_data_a),
    .result_data_b (result_data_b),
    .result_due    (result_due),
    .ld_valid      (ld_valid),
    .ld_ready      (ld_ready[0]),
    .ld_tag        (ld_tag),
    .ld_data       (ld_data)
  );

  dfu_rf_mutant mutant (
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
    .operand_a     (operand_a[1]),
    .operand_b     (operand_b[1]),
    .store_data    (store_data[1]),
    .result_write  (result_write),
    .result_tag    (result_tag),
    .result_data_a (result_data_a),
    .result_data_b (result_data_b),
    .result_due    (result_due),
    .ld_valid      (ld_valid),
    .ld_ready      (ld_ready[1]),
    .ld_tag        (ld_tag),
    .ld_data       (ld_data)
  );

  // ==========================================================================
  // Read after write
  // ==========================================================================

  // No read is launched in the cycle in which its register is written
  // (Driftwood-DFU Interface, section 2.1, rule 9). The tasks named unruled
  // leave this out.
`ifndef UNRULED
  always_comb begin
    assume (!(|(read_bank_a & original.write_bank) && read_row_a == original.write_tag[5:0]));
    assume (!(|(read_bank_b & original.write_bank) && read_row_b == original.write_tag[5:0]));
  end
`endif

  // ==========================================================================
  // Row under test
  // ==========================================================================

  // The row is free and held for the whole trace, so the proof covers
  // every row of bank 1 of copy A. Tracking marks that bank's read data as
  // coming from that row, or from the common start.
  logic [127:0] read_word [2];
  logic [127:0] row_word  [2];
  logic         tracking;

  assign read_word[0] = original.read_copy[0].read_data[1];
  assign read_word[1] = mutant.read_copy[0].read_data[1];
  assign row_word[0]  = {original.read_copy[0].bank_pair[1].upper.regfile.memory[row],
                         original.read_copy[0].bank_pair[1].lower.regfile.memory[row]};
  assign row_word[1]  = {mutant.read_copy[0].bank_pair[1].upper.regfile.memory[row],
                         mutant.read_copy[0].bank_pair[1].lower.regfile.memory[row]};

  always_ff @(posedge clk) begin
    if (read_bank_a[1] && !scan_mode) begin
      tracking <= read_row_a == row;
    end
  end

  // ==========================================================================
  // Common start
  // ==========================================================================

  // The two copies stand for one block, so the row, the bank's read data
  // and the load write register start from one state, whatever it is. The
  // first step is the low half of a cycle, whose write the mutant would
  // already have made. That cycle therefore writes nothing, and the
  // mutant's gates of the bank start closed.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  logic load_equal;

  assign load_equal = original.load_valid == mutant.load_valid
                   && original.load_tag == mutant.load_tag
                   && original.load_data == mutant.load_data
                   && ld_ready[0] == ld_ready[1];

  always_comb begin
    if (first) begin
      assume (tracking);
      assume (load_equal);
      assume (row_word[0] == row_word[1]);
      assume (read_word[0] == read_word[1]);
      assume (!original.write_bank[1]);
      assume (!mutant.read_copy[0].bank_pair[1].read_clk && !mutant.read_copy[0].bank_pair[1].write_clk);
    end
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

  // Read data from the row first. The load register and the row make the
  // property inductive. The row is compared while the clock is high, after
  // the writes of both copies, since the mutant writes half a cycle early.
  // CLAIM_ONLY leaves the read data alone, so that a failure shows there.
  always_comb begin
    if (tracking) begin
      assert (read_word[0] == read_word[1]);
    end
`ifndef CLAIM_ONLY
    assert (load_equal);
    if (clk) begin
      assert (row_word[0] == row_word[1]);
    end
`endif
  end

endmodule
