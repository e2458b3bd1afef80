module res_receiver
  import trn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        partition_up,

  input  logic        res_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] res_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        res_ready,

  output logic        head_valid,
  output logic [53:0] head_word,
  output logic        head_needs_store,
  output logic        head_done,
  input  logic        pop
);

  logic        in_valid_q;
  logic [53:0] in_word_q;
  logic        ready_q;
  logic        ready_d1;
  logic        ready_d2;
  logic [2:0]  in_flight;
  logic [2:0]  held;

  logic [1:0]  queued;
  logic [1:0]  write_slot;
  logic [1:0]  read_slot;
  logic        in_needs_store;
  logic        in_done;
  logic        head_free;
  logic        from_queue;
  logic        bypass;
  logic        push;
  logic [2:0]  slot_clk;
  logic [55:0] slot [3];
  logic [55:0] queue_head;

  // pin registers, without bits 49:48 and 41:34, which the top does not use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_word_q <= {res_data[63:50], res_data[47:42], res_data[33:0]};
  end

  // ready leaves room for every word in flight
  assign in_flight = 3'(in_valid_q) + 3'(ready_q) + 3'(ready_d1) + 3'(ready_d2);
  assign held = 3'(head_valid) + 3'(queued);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q  <= 1'b0;
      ready_d1 <= 1'b0;
      ready_d2 <= 1'b0;
    end else begin
      ready_q  <= partition_up && ((4'(held) + 4'(in_flight)) < 4'd4);
      ready_d1 <= ready_q;
      ready_d2 <= ready_d1;
    end
  end

  assign res_ready = ready_q;

  // head word
  assign head_free = !head_valid || pop;
  assign from_queue = head_free && (queued != 2'd0);
  assign bypass = head_free && (queued == 2'd0) && in_valid_q;
  assign push = in_valid_q && !bypass;
  assign in_needs_store = ((in_word_q[53:50] == RES_RESULT) && (in_word_q[48:47] != KIND_CENTER))
                        || (in_word_q[53:50] == RES_DONE);
  assign in_done = (in_word_q[53:50] == RES_DONE);

  always_comb begin
    unique case (read_slot)
      2'd1: queue_head = slot[1];
      2'd2: queue_head = slot[2];
      default: queue_head = slot[0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= from_queue || bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (from_queue) begin
      {head_done, head_needs_store, head_word} <= queue_head;
    end else if (bypass) begin
      {head_done, head_needs_store, head_word} <= {in_done, in_needs_store, in_word_q};
    end
  end

  // queue, which also takes a word that goes straight to the head without counting it
  for (genvar i = 0; i < 3; i++) begin : g_slot
    logic [55:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid_q && (write_slot == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    always_ff @(posedge slot_clk[i]) begin
      word <= {in_done, in_needs_store, in_word_q};
    end

    assign slot[i] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued     <= '0;
      write_slot <= '0;
      read_slot  <= '0;
    end else begin
      if (push) begin
        write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
      end

      if (from_queue) begin
        read_slot <= (read_slot == 2'd2) ? 2'd0 : read_slot + 2'd1;
      end

      queued <= queued + 2'(push) - 2'(from_queue);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!push || queued != 2'd3 || from_queue);
    end
  end

endmodule
