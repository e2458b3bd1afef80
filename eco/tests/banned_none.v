module case_top (a, b, c, carry_n, sum_n);
  input a;
  input b;
  input c;
  output carry_n;
  output sum_n;
  wire half_sum;

  MAJIxp5_ASAP7_75t_R u_carry (.A(a), .B(b), .C(c), .Y(carry_n));
  XOR2x1_ASAP7_75t_R u_half_sum (.A(a), .B(b), .Y(half_sum));
  XNOR2x1_ASAP7_75t_R u_sum (.A(half_sum), .B(c), .Y(sum_n));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
