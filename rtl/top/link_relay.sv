module link_relay #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             open;
  logic             in_valid_q;
  logic [WIDTH-1:0] in_data_q;
  logic             out_ready_q;
  logic             ready_d1;
  logic             ready_d2;

  logic [2:0]       count;
  logic [2:0]       count_next;
  logic [2:0]       promised;
  logic [1:0]       write_slot;
  logic [1:0]       read_slot;
  logic             pop;
  logic [3:0]       slot_clk;
  logic [WIDTH-1:0] slot [4];

  // registers at the pins of both sides
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q  <= 1'b0;
      out_ready_q <= 1'b0;
    end else begin
      in_valid_q  <= in_valid;
      out_ready_q <= out_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= in_data;
  end

  // four-word queue
  for (genvar i = 0; i < 4; i++) begin : g_slot
    logic [WIDTH-1:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid_q && (write_slot == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    always_ff @(posedge slot_clk[i]) begin
      word <= in_data_q;
    end

    assign slot[i] = word;
  end

  assign pop = out_ready_q && (count != 3'd0);
  assign count_next = count + 3'(in_valid_q) - 3'(pop);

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

      count <= count_next;
    end
  end

  // sending side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= slot[read_slot];
  end

  // receiving side: ready stays high only while the queue has room for the
  // words that the last three cycles of ready may still bring, and one more
  assign promised = 3'(in_ready) + 3'(ready_d1) + 3'(ready_d2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open     <= 1'b0;
      in_ready <= 1'b0;
      ready_d1 <= 1'b0;
      ready_d2 <= 1'b0;
    end else begin
      open     <= 1'b1;
      in_ready <= open && ((4'(count_next) + 4'(promised)) < 4'd4);
      ready_d1 <= in_ready;
      ready_d2 <= ready_d1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!in_valid_q || count != 3'd4 || pop);
    end
  end

endmodule
