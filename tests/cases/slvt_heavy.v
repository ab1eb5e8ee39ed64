module slvt_heavy (input a, input b, output y, output z, output w);
  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(y));
  NAND2xp5_ASAP7_75t_SL u_second (.A(a), .B(b), .Y(z));
  INVx1_ASAP7_75t_R u_third (.A(b), .Y(w));
endmodule
