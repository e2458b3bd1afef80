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

  // each of the 40 bits of a cycle as a sum of state bits
  function automatic logic [39:0][30:0] jump_masks(input int degree, input int tap);
    logic [30:0][30:0] history;
    logic [39:0][30:0] masks;
    logic [30:0]       fresh;
    for (int j = 0; j < 31; j++) begin
      history[j] = 31'd1 << j;
    end
    for (int k = 0; k < 40; k++) begin
      fresh = history[degree - 1] ^ history[tap];
      masks[k] = fresh;
      for (int j = 30; j > 0; j--) begin
        history[j] = history[j - 1];
      end
      history[0] = fresh;
    end
    return masks;
  endfunction

  localparam logic [39:0][30:0] MASK_PRBS7  = jump_masks(7, 5);
  localparam logic [39:0][30:0] MASK_PRBS15 = jump_masks(15, 13);
  localparam logic [39:0][30:0] MASK_PRBS31 = jump_masks(31, 27);

  logic        start_q;
  logic        armed;
  logic [7:0]  wait_count;
  logic        load_seed;
  logic [30:0] state;
  logic [39:0] sequence_next;

  // seed load timing
  assign load_seed = (start_q && latency == 8'd2) || (armed && wait_count == 8'd0);

  always_ff @(posedge clk) begin
    start_q <= start;
  end

  always_ff @(posedge clk) begin
    if (start_q) begin
      armed <= (latency != 8'd2);
      wait_count <= latency - 8'd3;
    end else if (armed) begin
      armed <= (wait_count != 8'd0);
      wait_count <= wait_count - 8'd1;
    end
  end

  // forty steps of the generator
  always_comb begin
    for (int k = 0; k < 40; k++) begin
      case (mode)
        PAT_PRBS7:  sequence_next[k] = ^(state & MASK_PRBS7[k]);
        PAT_PRBS15: sequence_next[k] = ^(state & MASK_PRBS15[k]);
        default:    sequence_next[k] = ^(state & MASK_PRBS31[k]);
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (load_seed) begin
      state <= seed;
    end else begin
      for (int j = 0; j < 31; j++) begin
        state[j] <= sequence_next[39 - j];
      end
    end
  end

  // expected bits line up with the checkers' input registers
  always_ff @(posedge clk) begin
    expected <= sequence_next;
    rx_valid_q <= rx_valid;
  end

endmodule
