module pre_counter (
  input  logic       clk,
  input  logic [3:0] errors,
  input  logic       count_enable,
  input  logic       window_clear,
  input  logic       flush,
  output logic [6:0] flush_count,
  output logic [7:0] window_count
);

  logic [2:0] added;
  logic [7:0] flush_sum;
  logic [8:0] window_sum;

  always_comb begin
    added = 3'd0;
    if (count_enable) begin
      added = 3'(errors[0]) + 3'(errors[1]) + 3'(errors[2]) + 3'(errors[3]);
    end
  end

  assign flush_sum = {1'b0, flush_count} + {5'd0, added};
  assign window_sum = {1'b0, window_count} + {6'd0, added};

  // count since the last flush, whose register takes the old value
  always_ff @(posedge clk) begin
    if (flush) begin
      flush_count <= {4'd0, added};
    end else if (flush_sum[7]) begin
      flush_count <= 7'h7F;
    end else begin
      flush_count <= flush_sum[6:0];
    end
  end

  // count of the compare window
  always_ff @(posedge clk) begin
    if (window_clear) begin
      window_count <= 8'd0;
    end else if (window_sum[8]) begin
      window_count <= 8'hFF;
    end else begin
      window_count <= window_sum[7:0];
    end
  end

endmodule
