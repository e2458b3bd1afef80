module scan_chain_case (core_clk,
    cfg_clk,
    rst_n,
    scan_en,
    scan_in,
    scan_out,
    data_in,
    data_out);
 input core_clk;
 input cfg_clk;
 input rst_n;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input data_in;
 output data_out;

 wire core_clk_buffered;
 wire gated_clk;
 wire scan_enable;
 wire si0;
 wire f0_qn;
 wire f1_d;
 wire f1_qn;
 wire f1_inverted;
 wire f2_qn;
 wire g0_qn;
 wire g1_qn;
 wire reset_qn;

 BUFx4_ASAP7_75t_R clock_buffer (.A(core_clk),
    .Y(core_clk_buffered));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(core_clk_buffered),
    .ENA(reset_qn),
    .SE(scan_enable),
    .GCLK(gated_clk));
 BUFx2_ASAP7_75t_R scan_en_buffer (.A(scan_en),
    .Y(scan_enable));
 BUFx2_ASAP7_75t_R scan_in_0_buffer (.A(scan_in[0]),
    .Y(si0));
 SDFHx1_ASAP7_75t_R f0 (.CLK(core_clk_buffered),
    .D(data_in),
    .SE(scan_enable),
    .SI(si0),
    .QN(f0_qn));
 AND2x2_ASAP7_75t_R f1_logic (.A(f0_qn),
    .B(data_in),
    .Y(f1_d));
 SDFHx2_ASAP7_75t_L f1 (.CLK(gated_clk),
    .D(f1_d),
    .SE(scan_enable),
    .SI(f0_qn),
    .QN(f1_qn));
 INVx1_ASAP7_75t_SL f1_inverter (.A(f1_qn),
    .Y(f1_inverted));
 SDFHx1_ASAP7_75t_SL f2 (.CLK(gated_clk),
    .D(f1_inverted),
    .SE(scan_enable),
    .SI(f1_inverted),
    .QN(f2_qn));
 BUFx2_ASAP7_75t_R scan_out_0_buffer (.A(f2_qn),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R g0 (.CLK(cfg_clk),
    .D(data_in),
    .SE(scan_enable),
    .SI(scan_in[1]),
    .QN(g0_qn));
 SDFLx1_ASAP7_75t_R g1 (.CLK(cfg_clk),
    .D(g0_qn),
    .SE(scan_enable),
    .SI(g0_qn),
    .QN(g1_qn));
 SDFHx1_ASAP7_75t_R g2 (.CLK(cfg_clk),
    .D(g1_qn),
    .SE(scan_enable),
    .SI(g1_qn),
    .QN(scan_out[1]));
 DFFASRHQNx1_ASAP7_75t_R reset_flop (.CLK(core_clk),
    .D(data_in),
    .RESETN(rst_n),
    .SETN(1'b1),
    .QN(reset_qn));
 NAND2xp33_ASAP7_75t_R data_out_logic (.A(f2_qn),
    .B(scan_out[1]),
    .Y(data_out));
 TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
