// A netlist whose top holds an instance without a pin list, which the
// count of cells by unit must refuse
module ann_unit(a, y);
  input a;
  output y;
  INVx1_ASAP7_75t_L u_inv (.A(a), .Y(y));
endmodule

module ann_top(a, y);
  input a;
  output y;
  ann_unit u_unit;
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(a), .D(a), .QN(y));
endmodule
