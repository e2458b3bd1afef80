module case_block (core_clk, din, dout);
  input core_clk;
  input din;
  output dout;
  wire q0;
  wire q1;
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(core_clk), .D(din), .QN(q0));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(core_clk), .D(q0), .QN(q1));
  BUFx2_ASAP7_75t_R b0 (.A(q1), .Y(dout));
endmodule
