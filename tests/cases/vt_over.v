module vt_over (input a, output y);
  wire n1;
  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_L u2 (.A(n1), .Y(y));
endmodule
