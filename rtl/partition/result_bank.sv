module result_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [63:0] data_q;
  logic        read_pending;
  logic [63:0] macro_data;

  // port registered at the macro pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      enable_q <= enable;
      write_q <= write;
      read_pending <= enable_q && !write_q;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= address;
    data_q <= write_data;
  end

  // the word is held for one cycle only, so the two banks' outputs can be ORed
  always_ff @(posedge clk) begin
    read_data <= read_pending ? macro_data : 64'd0;
  end

  sram_256x64 u_sram (
    .clk        (clk),
    .enable     (enable_q),
    .write      (write_q),
    .address    (address_q),
    .write_data (data_q),
    .read_data  (macro_data)
  );

endmodule
