// ============================================================================
// top_group_clock.v  Clock of the top-group proof, one edge per step
// ============================================================================

module top_group_clock (
  input       clk,
  input       rst_n,
  input       iss_valid,
  input       iss_op,
  input [7:0] iss_src_a,
  input [7:0] iss_src_b,
  input       iss_src_a_ready,
  input       iss_src_b_ready,
  input       wk_valid,
  input [7:0] wk_tag,
  input       scan_en,
  input       scan_mode
);

  // The clock starts low, so that every clock-gate latch is open in the
  // first step
  reg last_clk = 1'b1;

  always @($global_clock) begin
    last_clk <= clk;
    assume (clk != last_clk);
  end

  top_group proof (
    .clk             (clk),
    .rst_n           (rst_n),
    .iss_valid       (iss_valid),
    .iss_op          (iss_op),
    .iss_src_a       (iss_src_a),
    .iss_src_b       (iss_src_b),
    .iss_src_a_ready (iss_src_a_ready),
    .iss_src_b_ready (iss_src_b_ready),
    .wk_valid        (wk_valid),
    .wk_tag          (wk_tag),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode)
  );

endmodule
