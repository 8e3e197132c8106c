module over (input a, output y);
  wire n1, n2;
  INVx1_ASAP7_75t_SL u_1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L u_3 (.A(n2), .Y(y));
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
