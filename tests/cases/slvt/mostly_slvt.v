// Netlist with three SLVT cells in four, for the SLVT share check
module mostly_slvt (input a, input b, output y);
  wire n1;
  wire n2;
  wire n3;
  NAND2xp5_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L u4 (.A(n3), .Y(y));
endmodule
