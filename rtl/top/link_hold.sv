module link_hold (
  input  logic clk,
  input  logic local_rst_n,
  input  logic remote_rst_n,
  output logic link_up
);

  logic [2:0] count;

  // hold the link down eight cycles past both resets, so that the far side's pointers are seen at zero
  always_ff @(posedge clk) begin
    if (!local_rst_n || !remote_rst_n) begin
      count   <= '0;
      link_up <= 1'b0;
    end else if (!link_up) begin
      count   <= count + 3'd1;
      link_up <= (count == 3'd7);
    end
  end

endmodule
