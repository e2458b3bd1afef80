module lane_slice (clk,
    data_in,
    data_out);
 input clk;
 input [1:0] data_in;
 output data_out;

 wire sum;
 wire sum_inverted;

 XOR2xp5_ASAP7_75t_SL sum_logic (.A(data_in[0]),
    .B(data_in[1]),
    .Y(sum));
 INVx1_ASAP7_75t_SL sum_inverter (.A(sum),
    .Y(sum_inverted));
 DFFHQNx1_ASAP7_75t_R data_out_reg (.CLK(clk),
    .D(sum_inverted),
    .QN(data_out));
endmodule

module vt_share_case (clk,
    data_in,
    data_out);
 input clk;
 input [3:0] data_in;
 output [1:0] data_out;

 wire clk_buffered;

 BUFx4_ASAP7_75t_L clock_buffer (.A(clk),
    .Y(clk_buffered));
 lane_slice slice_0 (.clk(clk_buffered),
    .data_in(data_in[1:0]),
    .data_out(data_out[0]));
 lane_slice slice_1 (.clk(clk_buffered),
    .data_in(data_in[3:2]),
    .data_out(data_out[1]));
 fakeram7_256x32 memory (.clk(clk_buffered));
 TAPCELL_ASAP7_75t_R TAP_0 ();
 FILLERxp5_ASAP7_75t_R FILLER_0 ();
endmodule
