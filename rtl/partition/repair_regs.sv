module repair_regs (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load,
  input  logic [3:0] lane_in,
  input  logic       enable_in,
  output logic [3:0] lane,
  output logic       enable
);

  // the PHY takes these only with the PC's repair strobe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane <= 4'd0;
      enable <= 1'b0;
    end else if (load) begin
      lane <= lane_in;
      enable <= enable_in;
    end
  end

endmodule
