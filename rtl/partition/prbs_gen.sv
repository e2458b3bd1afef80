module prbs_gen
  import trn_pkg::*;
(
  input  logic        clk,
  input  logic        start,
  input  logic [1:0]  mode,
  input  logic [30:0] seed,
  input  logic [7:0]  latency,
  input  logic        rx_valid,
  output logic [39:0] expected,
  output logic        rx_valid_q
);

  logic        start_q;
  logic        armed;
  logic [7:0]  wait_count;
  logic        load_seed;
  logic [31:1] history;
  logic [39:0] bits7;
  logic [39:0] bits15;
  logic [39:0] bits31;

  always_ff @(posedge clk) begin
    start_q <= start;
  end

  // the seed enters in the cycle that computes the pattern's first word
  always_ff @(posedge clk) begin
    load_seed <= (start_q && latency == 8'd2) || (armed && wait_count == 8'd0);
    if (start_q) begin
      armed <= (latency != 8'd2);
      wait_count <= latency - 8'd3;
    end else if (armed) begin
      armed <= (wait_count != 8'd0);
      wait_count <= wait_count - 8'd1;
    end
  end

  // the last 31 bits of the sequence, newest at 1
  always_comb begin
    for (int j = 1; j <= 31; j++) begin
      history[j] = load_seed ? seed[j - 1] : expected[40 - j];
    end
  end

  // forty steps of each generator, as the sequence's own recurrence
  for (genvar k = 0; k < 40; k++) begin : g_step
    assign bits7[k] = ((k >= 7) ? bits7[k - 7] : history[7 - k]) ^ ((k >= 6) ? bits7[k - 6] : history[6 - k]);
    assign bits15[k] = ((k >= 15) ? bits15[k - 15] : history[15 - k]) ^ ((k >= 14) ? bits15[k - 14] : history[14 - k]);
    assign bits31[k] = ((k >= 31) ? bits31[k - 31] : history[31 - k]) ^ ((k >= 28) ? bits31[k - 28] : history[28 - k]);
  end

  // expected bits line up with the checkers' input registers
  always_ff @(posedge clk) begin
    case (mode)
      PAT_PRBS7:  expected <= bits7;
      PAT_PRBS15: expected <= bits15;
      default:    expected <= bits31;
    endcase
    rx_valid_q <= rx_valid;
  end

endmodule
