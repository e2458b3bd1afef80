module cmd_arbiter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [2:0]      source_valid,
  input  logic [2:0][47:0] source_word,
  output logic [2:0]      source_take,

  output logic            cmd_valid,
  output logic [63:0]     cmd_data,
  input  logic            cmd_ready,

  input  logic            cmd_sent,
  output logic            holding
);

  logic        ready_q;
  logic        sent_q;
  logic [3:0]  held;
  logic        valid_q;
  logic [47:0] word_q;

  logic [1:0]  turn;
  logic [1:0]  pick;
  logic        any;
  logic [1:0]  count;
  logic        write_slot;
  logic        read_slot;
  logic        push;
  logic        pop;
  logic [47:0] picked;
  logic [1:0]  slot_clk;
  logic [47:0] slot [2];

  // round-robin over the sources
  always_comb begin
    pick = turn;
    any  = 1'b0;
    for (int i = 2; i >= 0; i--) begin
      if (source_valid[(32'(turn) + i) % 3]) begin
        pick = 2'((32'(turn) + i) % 3);
        any  = 1'b1;
      end
    end
  end

  always_comb begin
    unique case (pick)
      2'd1: picked = source_word[1];
      2'd2: picked = source_word[2];
      default: picked = source_word[0];
    endcase
  end

  assign push = any && (count != 2'd2);
  assign source_take = push ? (3'd1 << pick) : 3'd0;
  assign pop = ready_q && (count != 2'd0);

  for (genvar i = 0; i < 2; i++) begin : g_slot
    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_slot == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    logic [47:0] word;

    always_ff @(posedge slot_clk[i]) begin
      word <= picked;
    end

    assign slot[i] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn       <= '0;
      count      <= '0;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
    end else begin
      if (push) begin
        turn       <= (pick == 2'd2) ? 2'd0 : pick + 2'd1;
        write_slot <= !write_slot;
      end

      if (pop) begin
        read_slot <= !read_slot;
      end

      count <= count + 2'(push) - 2'(pop);
    end
  end

  // link registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      ready_q <= cmd_ready;
      valid_q <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      word_q <= slot[read_slot];
    end
  end

  // words taken, this cycle's too, and not yet seen leaving the relay for the
  // partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_q <= 1'b0;
      held   <= '0;
    end else begin
      sent_q <= cmd_sent;
      held   <= held + 4'(push) - 4'(sent_q);
    end
  end

  assign holding = push || (held != 4'd0);
  assign cmd_valid = valid_q;
  assign cmd_data = {word_q[47:44], 16'b0, word_q[43:0]};

endmodule
