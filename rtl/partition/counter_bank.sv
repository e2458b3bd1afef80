module counter_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,
  input  logic         clear,
  input  logic [4:0]   step,
  input  logic [279:0] counts,
  output logic [9:0]   flush,
  output logic         flush_all,
  output logic         clearing,
  input  logic         read_request,
  input  logic [7:0]   read_address,
  output logic [63:0]  read_data
);

  logic [1:0]  slot;
  logic [2:0]  pair;
  logic [2:0]  pair_next;
  logic        pair_active;
  logic        upcoming;
  logic        active_next;

  logic        enable_q;
  logic        write_q;
  logic        zero_q;
  logic [7:0]  address_q;
  logic [7:0]  address_prev;
  logic [7:0]  step_base;
  logic [7:0]  clear_address;
  logic        read_pending;

  logic [27:0] flush_selected;
  logic [27:0] flush_a;
  logic [27:0] flush_b;
  logic [27:0] flush_word;
  logic [3:0][16:0] total;
  logic [63:0] merged;
  logic [63:0] write_data;
  logic [63:0] macro_data;

  assign pair_next = (pair == 3'd4) ? 3'd0 : pair + 3'd1;
  assign step_base = {step, 3'b000} + {2'b00, step, 1'b0};
  assign active_next = (slot == 2'd3) ? upcoming : pair_active;

  // slot 0 reads quad a, 1 reads quad b, 2 writes a, 3 writes b
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 2'd0;
      pair <= 3'd0;
      pair_active <= 1'b0;
      upcoming <= 1'b0;
      flush <= 10'd0;
    end else begin
      slot <= slot + 2'd1;
      flush <= 10'd0;
      if (slot == 2'd2) begin
        upcoming <= run && !clearing && !clear;
        if (run && !clearing && !clear) begin
          flush[{pair_next, 1'b0}] <= 1'b1;
        end
      end
      if (slot == 2'd3) begin
        pair <= pair_next;
        pair_active <= upcoming;
        if (upcoming) begin
          flush[{pair_next, 1'b1}] <= 1'b1;
        end
      end
    end
  end

  // zero writes over the whole bank, started by the PC only while no pair runs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_address <= 8'd0;
    end else if (clear) begin
      clearing <= 1'b1;
      clear_address <= 8'd0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  assign flush_all = clearing;

  // macro controls, registered at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      zero_q <= 1'b0;
    end else if (clearing) begin
      enable_q <= 1'b1;
      write_q <= 1'b1;
      zero_q <= 1'b1;
    end else if (active_next) begin
      enable_q <= 1'b1;
      write_q <= slot[0] ^ slot[1];
      zero_q <= 1'b0;
    end else begin
      enable_q <= read_request;
      write_q <= 1'b0;
      zero_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    address_prev <= address_q;
    if (clearing) begin
      address_q <= clear_address;
    end else if (active_next) begin
      case (slot)
        2'd3: address_q <= step_base + {4'd0, pair_next, 1'b0};
        2'd0: address_q <= step_base + {4'd0, pair, 1'b1};
        default: address_q <= address_prev;
      endcase
    end else begin
      address_q <= read_address;
    end
  end

  // flush registers beside the bank
  always_comb begin
    flush_selected = 28'd0;
    for (int q = 0; q < 10; q++) begin
      if (flush[q]) begin
        flush_selected = flush_selected | counts[28 * q +: 28];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot == 2'd3) begin
      flush_a <= flush_selected;
    end
    if (slot == 2'd0) begin
      flush_b <= flush_selected;
    end
  end

  // read data registered at the macro pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= enable_q && !write_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

  // four saturating adds and the merge into the write word
  assign flush_word = (slot == 2'd2) ? flush_a : flush_b;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      total[k] = {1'b0, read_data[16 * k +: 16]} + {10'd0, flush_word[7 * k +: 7]};
      merged[16 * k +: 16] = total[k][16] ? 16'hFFFF : total[k][15:0];
    end
  end

  assign write_data = zero_q ? 64'd0 : merged;

  sram_256x64 u_sram (
    .clk        (clk),
    .enable     (enable_q),
    .write      (write_q),
    .address    (address_q),
    .write_data (write_data),
    .read_data  (macro_data)
  );

endmodule
