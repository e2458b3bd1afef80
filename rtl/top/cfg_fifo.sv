module cfg_fifo (
  input  logic        scan_en,

  input  logic        wr_clk,
  input  logic        wr_link_up,
  input  logic        wr_en,
  input  logic [63:0] wr_data,
  output logic [3:0]  wr_used,

  input  logic        rd_clk,
  input  logic        rd_link_up,
  input  logic        rd_en,
  output logic        rd_valid,
  output logic [63:0] rd_data
);

  logic [3:0]  wr_bin;
  logic [3:0]  wr_bin_next;
  logic [3:0]  wr_gray;
  logic [3:0]  rd_gray_at_wr;
  logic [3:0]  rd_bin_at_wr;
  logic        write;

  logic [3:0]  rd_bin;
  logic [3:0]  rd_bin_next;
  logic [3:0]  rd_gray;
  logic [3:0]  wr_gray_at_rd;
  logic        read;

  logic [7:0]  entry_clk;
  logic [63:0] entry [8];

  // write side
  assign write = wr_en && wr_link_up;
  assign wr_bin_next = wr_bin + 4'd1;

  always_ff @(posedge wr_clk) begin
    if (!wr_link_up) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_entry
    clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (write && (wr_bin[2:0] == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [63:0] word;

    always_ff @(posedge entry_clk[i]) begin
      word <= wr_data;
    end

    assign entry[i] = word;
  end

  sync_2ff #(.WIDTH(4)) u_rd_gray_sync (
    .clk      (wr_clk),
    .async_in (rd_gray),
    .sync_out (rd_gray_at_wr)
  );

  assign rd_bin_at_wr[3] = rd_gray_at_wr[3];
  assign rd_bin_at_wr[2] = ^rd_gray_at_wr[3:2];
  assign rd_bin_at_wr[1] = ^rd_gray_at_wr[3:1];
  assign rd_bin_at_wr[0] = ^rd_gray_at_wr[3:0];
  // counted from the pointer after this cycle's write, so it is never below the true count
  always_ff @(posedge wr_clk) begin
    if (!wr_link_up) begin
      wr_used <= '0;
    end else begin
      wr_used <= (write ? wr_bin_next : wr_bin) - rd_bin_at_wr;
    end
  end

  // read side
  sync_2ff #(.WIDTH(4)) u_wr_gray_sync (
    .clk      (rd_clk),
    .async_in (wr_gray),
    .sync_out (wr_gray_at_rd)
  );

  assign rd_valid = rd_link_up && (rd_gray != wr_gray_at_rd);
  assign read = rd_en && rd_valid;
  assign rd_bin_next = rd_bin + 4'd1;
  assign rd_data = entry[rd_bin[2:0]];

  always_ff @(posedge rd_clk) begin
    if (!rd_link_up) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (read) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // overflow check
  always_ff @(posedge wr_clk) begin
    if (wr_link_up) begin
      assert (!wr_en || wr_used != 4'd8);
    end
  end

endmodule
