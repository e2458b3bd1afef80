module lane_checker #(
  parameter int LANES = 1
) (
  input  logic                  clk,
  input  logic [LANES-1:0][3:0] rx_data,
  input  logic [LANES-1:0][3:0] expected,
  input  logic                  rx_valid,
  input  logic                  compare_lane,
  output logic [3:0]            errors
);

  logic [LANES-1:0][3:0] data_q;
  logic                  lane;

  // capture at the pins
  always_ff @(posedge clk) begin
    data_q <= rx_data;
  end

  // a cycle without valid data counts as four errors
  assign lane = (LANES == 2) ? compare_lane : 1'b0;

  always_ff @(posedge clk) begin
    errors <= (data_q[lane] ^ expected[lane]) | {4{~rx_valid}};
  end

endmodule
