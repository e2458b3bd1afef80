module case_top (core_clk, din, dout);
  input core_clk;
  input din;
  output dout;
  wire clk_root;
  wire a;
  wire b;
  wire c;
  BUFx4_ASAP7_75t_R c0 (.A(core_clk), .Y(clk_root));
  DFFHQNx1_ASAP7_75t_R t0 (.CLK(clk_root), .D(din), .QN(a));
  case_block u_part0 (.core_clk(clk_root), .din(a), .dout(b));
  case_block u_part1 (.core_clk(clk_root), .din(b), .dout(c));
  DFFHQNx1_ASAP7_75t_R t1 (.CLK(clk_root), .D(c), .QN(dout));
endmodule
