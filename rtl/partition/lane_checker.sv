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
  logic [3:0]            errors_n;

  // capture at the pins
  always_ff @(posedge clk) begin
    data_q <= rx_data;
  end

  // a cycle without valid data counts as four errors. The errors are stored
  // inverted, which the inverted flip-flop output turns back for the counters.
  assign lane = (LANES == 2) ? compare_lane : 1'b0;

  always_ff @(posedge clk) begin
    errors_n <= ~((data_q[lane] ^ expected[lane]) | {4{~rx_valid}});
  end

  assign errors = ~errors_n;

endmodule
