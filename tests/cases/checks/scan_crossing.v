// ============================================================================
// scan_crossing.v  Scan netlist with a chain across both clocks
// ============================================================================
// Written by the project. scan_good.v with flop6_1 clocked by hclk, so that
// chain 6 holds flops of both domains.

module dfu (clk, hclk, rst_n, hresetn, scan_en, scan_mode, data_in, data_out, scan_in, scan_out);
 input clk;
 input hclk;
 input rst_n;
 input hresetn;
 input scan_en;
 input scan_mode;
 input data_in;
 output data_out;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire clk_root;
 wire clk_gated;
 wire hclk_root;
 wire test_enable;
 wire gate_enable;
 wire se;
 wire d;
 wire si0;
 wire n0_0;
 wire n0_1;
 wire n0_2;
 wire n1_0;
 wire n1_0_inverted;
 wire n1_1;
 wire n2_0;
 wire n2_1;
 wire n3_0;
 wire n3_1;
 wire n4_0;
 wire n4_1;
 wire n5_0;
 wire n5_1;
 wire n6_0;
 wire n6_1;
 wire n7_0;
 wire n7_1;
 wire n7_2;
 wire scan_out_0_port;

 // Clocks, enables and data
 BUFx4_ASAP7_75t_L clock_buffer (.A(clk), .Y(clk_root));
 BUFx4_ASAP7_75t_L fabric_clock_buffer (.A(hclk), .Y(hclk_root));
 OR2x2_ASAP7_75t_L test_enable_or (.A(scan_en), .B(scan_mode), .Y(test_enable));
 TIELOx1_ASAP7_75t_L gate_tie (.L(gate_enable));
 ICGx2_ASAP7_75t_L gate (.CLK(clk_root), .ENA(gate_enable), .SE(test_enable), .GCLK(clk_gated));
 BUFx2_ASAP7_75t_L scan_enable_buffer (.A(scan_en), .Y(se));
 NAND2x1_ASAP7_75t_L data_gate (.A(data_in), .B(n3_1), .Y(d));
 BUFx2_ASAP7_75t_L data_buffer (.A(n6_1), .Y(data_out));
 TAPCELL_ASAP7_75t_L tap_0 ();

 // Chain 0
 BUFx2_ASAP7_75t_L scanin0_buffer (.A(scan_in[0]), .Y(si0));
 SDFHx1_ASAP7_75t_L \flop0_0$_DFF_P_  (.CLK(clk_root), .D(d), .SE(se), .SI(si0), .QN(n0_0));
 SDFHx1_ASAP7_75t_L \flop0_1$_DFF_P_  (.CLK(clk_root), .D(n0_0), .SE(se), .SI(n0_0), .QN(n0_1));
 SDFHx2_ASAP7_75t_L \flop0_2$_DFF_P_  (.CLK(clk_gated), .D(n0_1), .SE(se), .SI(n0_1), .QN(n0_2));
 BUFx2_ASAP7_75t_L scanout0_buffer (.A(n0_2), .Y(scan_out_0_port));

 // Chain 1, with an inverter between its flops
 SDFHx1_ASAP7_75t_L \flop1_0$_DFF_P_  (.CLK(clk_root), .D(d), .SE(se), .SI(scan_in[1]), .QN(n1_0));
 INVx1_ASAP7_75t_L chain1_inverter (.A(n1_0), .Y(n1_0_inverted));
 SDFHx1_ASAP7_75t_L \flop1_1$_DFF_P_  (.CLK(clk_root), .D(d), .SE(se), .SI(n1_0_inverted), .QN(n1_1));

 // Chains 2 to 6
 SDFHx1_ASAP7_75t_L \flop2_0$_DFF_P_  (.CLK(clk_root), .D(d), .SE(se), .SI(scan_in[2]), .QN(n2_0));
 SDFHx1_ASAP7_75t_L \flop2_1$_DFF_P_  (.CLK(clk_gated), .D(n2_0), .SE(se), .SI(n2_0), .QN(n2_1));
 SDFHx1_ASAP7_75t_L \flop3_0$_DFF_P_  (.CLK(clk_root), .D(d), .SE(se), .SI(scan_in[3]), .QN(n3_0));
 SDFHx1_ASAP7_75t_L \flop3_1$_DFF_P_  (.CLK(clk_root), .D(n3_0), .SE(se), .SI(n3_0), .QN(n3_1));
 SDFHx1_ASAP7_75t_L \flop4_0$_DFF_P_  (.CLK(clk_root), .D(d), .SE(se), .SI(scan_in[4]), .QN(n4_0));
 SDFHx1_ASAP7_75t_L \flop4_1$_DFF_P_  (.CLK(clk_root), .D(n4_0), .SE(se), .SI(n4_0), .QN(n4_1));
 SDFHx1_ASAP7_75t_L \flop5_0$_DFF_P_  (.CLK(clk_root), .D(d), .SE(se), .SI(scan_in[5]), .QN(n5_0));
 SDFHx1_ASAP7_75t_L \flop5_1$_DFF_P_  (.CLK(clk_root), .D(n5_0), .SE(se), .SI(n5_0), .QN(n5_1));
 SDFHx1_ASAP7_75t_L \flop6_0$_DFF_P_  (.CLK(clk_root), .D(d), .SE(se), .SI(scan_in[6]), .QN(n6_0));
 SDFHx1_ASAP7_75t_L \flop6_1$_DFF_P_  (.CLK(hclk_root), .D(n6_0), .SE(se), .SI(n6_0), .QN(n6_1));

 // Chain 7, fabric clock, synchronizer inside the chain
 SDFHx1_ASAP7_75t_L \bus.acknowledge_sync.stage1$_DFF_P_  (.CLK(hclk_root), .D(n3_1), .SE(se), .SI(scan_in[7]), .QN(n7_0));
 SDFHx1_ASAP7_75t_L \bus.acknowledge_sync.data_out$_DFF_P_  (.CLK(hclk_root), .D(n7_0), .SE(se), .SI(n7_0), .QN(n7_1));
 SDFHx1_ASAP7_75t_L \bus.state$_DFF_P_  (.CLK(hclk_root), .D(n7_1), .SE(se), .SI(n7_1), .QN(n7_2));

 assign scan_out[0] = scan_out_0_port;
 assign scan_out[1] = n1_1;
 assign scan_out[2] = n2_1;
 assign scan_out[3] = n3_1;
 assign scan_out[4] = n4_1;
 assign scan_out[5] = n5_1;
 assign scan_out[6] = n6_1;
 assign scan_out[7] = n7_2;
endmodule
