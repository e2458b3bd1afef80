module cfg_framer
  import trn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_up,

  input  logic        cfg_rx_valid,
  input  logic [63:0] cfg_rx_data,
  output logic        cfg_rx_ready,
  output logic        cfg_tx_valid,
  output logic [63:0] cfg_tx_data,
  input  logic        cfg_tx_ready,

  output logic        rx_push,
  output logic [63:0] rx_push_data,
  input  logic [3:0]  rx_used,

  output logic        tx_pop,
  input  logic        tx_valid,
  input  logic [63:0] tx_data
);

  localparam int OWED = 16;

  logic            rx_valid_q;
  logic [63:0]     rx_data_q;
  logic            tx_ready_q;
  logic            rx_ready_q;
  logic            rx_ready_d1;
  logic            rx_ready_d2;
  logic            tx_valid_q;
  logic [63:0]     tx_data_q;

  logic [3:0]      owed_opcode [OWED];
  logic [7:0]      owed_tag [OWED];
  logic [OWED-1:0] owed_dropped;
  logic [3:0]      head;
  logic [3:0]      tail;
  logic [4:0]      owed_count;

  logic            rx_second;
  logic            rx_drop;
  logic            tx_second;

  logic            header_in;
  logic [2:0]      in_flight;
  logic            fifo_room;
  logic            owed_room;
  logic            head_dropped;
  logic            send;
  logic            retire;
  logic [63:0]     reset_word;

  // link pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid_q <= 1'b0;
      tx_ready_q <= 1'b0;
    end else begin
      rx_valid_q <= cfg_rx_valid;
      tx_ready_q <= cfg_tx_ready;
    end
  end

  always_ff @(posedge clk) begin
    rx_data_q <= cfg_rx_data;
  end

  assign cfg_rx_ready = rx_ready_q;
  assign cfg_tx_valid = tx_valid_q;
  assign cfg_tx_data = tx_data_q;

  // ready leaves room for the word in the input register and one for each ready cycle in flight
  assign in_flight = 3'(rx_valid_q) + 3'(rx_ready_q) + 3'(rx_ready_d1) + 3'(rx_ready_d2);
  assign fifo_room = (5'(rx_used) + 5'(in_flight)) < 5'd8;
  assign owed_room = (6'(owed_count) + 6'(in_flight)) < 6'd16;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_ready_q  <= 1'b0;
      rx_ready_d1 <= 1'b0;
      rx_ready_d2 <= 1'b0;
    end else begin
      rx_ready_q  <= link_up && fifo_room && owed_room;
      rx_ready_d1 <= rx_ready_q;
      rx_ready_d2 <= rx_ready_d1;
    end
  end

  // request framing
  assign header_in = rx_valid_q && !rx_second;
  assign rx_push = rx_valid_q && link_up && (!rx_second || !rx_drop);
  assign rx_push_data = rx_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_second <= 1'b0;
      rx_drop   <= 1'b0;
    end else begin
      if (rx_valid_q) begin
        rx_second <= !rx_second;
      end

      if (!link_up) begin
        rx_drop <= 1'b1;
      end else if (header_in) begin
        rx_drop <= 1'b0;
      end
    end
  end

  // owed requests
  always_ff @(posedge clk) begin
    if (header_in) begin
      owed_opcode[tail] <= rx_data_q[63:60];
      owed_tag[tail]    <= rx_data_q[59:52];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_dropped <= '0;
      head         <= '0;
      tail         <= '0;
      owed_count   <= '0;
    end else begin
      if (!link_up) begin
        owed_dropped <= '1;
      end else if (header_in) begin
        owed_dropped[tail] <= 1'b0;
      end

      if (header_in) begin
        tail <= tail + 4'd1;
      end

      if (retire) begin
        head <= head + 4'd1;
      end

      owed_count <= owed_count + 5'(header_in) - 5'(retire);
    end
  end

  // response framing
  assign head_dropped = owed_dropped[head] || !link_up;
  assign send = tx_ready_q && (owed_count != 5'd0) && (head_dropped || tx_valid);
  assign tx_pop = send && !head_dropped;
  assign retire = send && tx_second;
  assign reset_word = {owed_opcode[head], owed_tag[head], ST_RESET, 48'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid_q <= 1'b0;
      tx_data_q  <= '0;
      tx_second  <= 1'b0;
    end else begin
      tx_valid_q <= send;

      if (send) begin
        tx_second <= !tx_second;
      end

      if (send && head_dropped) begin
        tx_data_q <= tx_second ? reset_word : 64'b0;
      end else if (send) begin
        tx_data_q <= tx_data;
      end
    end
  end

endmodule
