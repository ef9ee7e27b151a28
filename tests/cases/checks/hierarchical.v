// ============================================================================
// hierarchical.v  Small netlist with one level of hierarchy
// ============================================================================
// Written by the project for the layout check tests. The top instantiates a
// module of its own, so the netlist is not one flat level.

module dfu_part (a, y);
 input a;
 output y;

 wire n1;

 INVx1_ASAP7_75t_L inverter_1 (.A(a), .Y(n1));
 INVx1_ASAP7_75t_L inverter_2 (.A(n1), .Y(y));
endmodule

module dfu (a, b, y, z);
 input a;
 input b;
 output y;
 output z;

 wire n1;

 dfu_part part (.a(a), .y(n1));
 NAND2x1_ASAP7_75t_L nand_1 (.A(n1), .B(b), .Y(y));
 NOR2x1_ASAP7_75t_L nor_1 (.A(n1), .B(b), .Y(z));
endmodule
