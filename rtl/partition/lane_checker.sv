module lane_checker (
  input  logic       clk,
  input  logic [3:0] rx_data,
  input  logic [3:0] expected,
  input  logic       rx_valid,
  output logic [3:0] errors
);

  logic [3:0] data_q;

  // capture at the pins
  always_ff @(posedge clk) begin
    data_q <= rx_data;
  end

  // a cycle without valid data counts as four errors
  always_ff @(posedge clk) begin
    errors <= (data_q ^ expected) | {4{~rx_valid}};
  end

endmodule
