// ============================================================================
// csr_link_clock.v  Clock of the link proof, one edge per step
// ============================================================================

module csr_link_clock (
  input        clk,
  input        rst_n,
  input        request,
  input [9:0]  address,
  input        write,
  input [31:0] write_data,
  input        result_valid,
  input [3:0]  result_flags,
  input        result_trap,
  input        store_valid,
  input        load_accept
);

  // The clock starts low, so that every clock-gate latch is open in the
  // first step
  reg last_clk = 1'b1;

  always @($global_clock) begin
    last_clk <= clk;
    assume (clk != last_clk);
  end

  csr_link proof (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (request),
    .address      (address),
    .write        (write),
    .write_data   (write_data),
    .result_valid (result_valid),
    .result_flags (result_flags),
    .result_trap  (result_trap),
    .store_valid  (store_valid),
    .load_accept  (load_accept)
  );

endmodule
