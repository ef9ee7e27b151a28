// ============================================================================
// slvt_heavy.v  Small netlist with too many SLVT cells
// ============================================================================
// Written by the project for the layout check tests. Six of its eight
// standard cells are SLVT, 75% against the limit of 32%.

module dfu (a, b, y, z);
 input a;
 input b;
 output y;
 output z;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;

 INVx1_ASAP7_75t_SL inverter_1 (.A(a), .Y(n1));
 INVx1_ASAP7_75t_SL inverter_2 (.A(n1), .Y(n2));
 INVx1_ASAP7_75t_SL inverter_3 (.A(b), .Y(n3));
 INVx1_ASAP7_75t_SL inverter_4 (.A(n3), .Y(n4));
 BUFx2_ASAP7_75t_SL buffer_1 (.A(n2), .Y(n5));
 BUFx2_ASAP7_75t_SL buffer_2 (.A(n4), .Y(n6));
 NAND2x1_ASAP7_75t_L nand_1 (.A(n5), .B(n6), .Y(y));
 NOR2x1_ASAP7_75t_L nor_1 (.A(n5), .B(n6), .Y(z));
endmodule
