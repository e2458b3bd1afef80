module case_top (a, b, c, d, carry_n, sum_n, odd);
  input a;
  input b;
  input c;
  input d;
  output carry_n;
  output sum_n;
  output odd;

  FAx1_ASAP7_75t_R u_adder (.A(a), .B(b), .CI(c), .CON(carry_n), .SN(sum_n));
  XOR2x1_ASAP7_75t_R u_odd (.A(a), .B(d), .Y(odd));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
