module res_receiver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        res_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] res_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        res_ready,

  output logic        head_valid,
  output logic [53:0] head_word,
  input  logic        pop
);

  logic        in_valid_q;
  logic [53:0] in_word_q;
  logic        ready_q;
  logic        ready_d1;
  logic        ready_d2;

  logic [2:0]  count;
  logic [1:0]  write_slot;
  logic [1:0]  read_slot;
  logic [2:0]  in_flight;
  logic [3:0]  slot_clk;
  logic [53:0] slot [4];

  // registers above the partition's pins; bits 49:48 and 41:34 are not used at the top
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q  <= 1'b0;
      ready_d1 <= 1'b0;
      ready_d2 <= 1'b0;
    end else begin
      ready_q  <= (4'(count) + 4'(in_flight)) < 4'd4;
      ready_d1 <= ready_q;
      ready_d2 <= ready_d1;
    end
  end

  assign res_ready = ready_q;

  // result words
  for (genvar i = 0; i < 4; i++) begin : g_slot
    clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid_q && (write_slot == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    logic [53:0] word;

    always_ff @(posedge slot_clk[i]) begin
      word <= in_word_q;
    end

    assign slot[i] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count      <= '0;
      write_slot <= '0;
      read_slot  <= '0;
    end else begin
      if (in_valid_q) begin
        write_slot <= write_slot + 2'd1;
      end

      if (pop) begin
        read_slot <= read_slot + 2'd1;
      end

      count <= count + 3'(in_valid_q) - 3'(pop);
    end
  end

  assign head_valid = (count != 3'd0);
  assign head_word = slot[read_slot];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!in_valid_q || count != 3'd4);
    end
  end

endmodule
