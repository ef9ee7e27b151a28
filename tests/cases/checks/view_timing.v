// ============================================================================
// view_timing.v  Small netlist for the hand-off timing check tests
// ============================================================================
// Written by the project. Each port group of the block has one port here, so
// a changed delay on that port moves the group's worst slack.

module dfu (clk, hclk, wk_valid, iss_valid, ld_valid, hsel, scan_in, res_valid, hreadyout);
 input clk;
 input hclk;
 input wk_valid;
 input iss_valid;
 input ld_valid;
 input hsel;
 input scan_in;
 output res_valid;
 output hreadyout;

 wire clk_leaf;
 wire wakeup_n;
 wire issue_n;
 wire load_n;
 wire scan_n;
 wire select_n;
 wire result_n;

 BUFx4_ASAP7_75t_L clock_buffer (.A(clk), .Y(clk_leaf));
 DFFHQNx1_ASAP7_75t_L wakeup_flop (.D(wk_valid), .CLK(clk_leaf), .QN(wakeup_n));
 DFFHQNx1_ASAP7_75t_L issue_flop (.D(iss_valid), .CLK(clk_leaf), .QN(issue_n));
 DFFHQNx1_ASAP7_75t_L load_flop (.D(ld_valid), .CLK(clk_leaf), .QN(load_n));
 DFFHQNx1_ASAP7_75t_L scan_flop (.D(scan_in), .CLK(clk_leaf), .QN(scan_n));
 NAND2x1_ASAP7_75t_L result_gate (.A(wakeup_n), .B(issue_n), .Y(result_n));
 DFFHQNx1_ASAP7_75t_L result_flop (.D(result_n), .CLK(clk_leaf), .QN(res_valid));
 DFFHQNx1_ASAP7_75t_L select_flop (.D(hsel), .CLK(hclk), .QN(select_n));
 BUFx2_ASAP7_75t_L ready_buffer (.A(select_n), .Y(hreadyout));
endmodule
