module pre_counter (
  input  logic       clk,
  input  logic [3:0] errors,
  input  logic       count_enable,
  input  logic       window_clear,
  input  logic       flush,
  input  logic [7:0] error_limit,
  output logic [6:0] flush_count,
  output logic       window_pass
);

  logic [2:0] added;
  logic [6:0] flush_sum;
  logic [7:0] budget;
  logic [7:0] budget_n;
  logic [8:0] budget_left;

  always_comb begin
    added = 3'd0;
    if (count_enable) begin
      added = 3'(errors[0]) + 3'(errors[1]) + 3'(errors[2]) + 3'(errors[3]);
    end
  end

  assign flush_sum = flush_count + {4'd0, added};
  assign budget_left = {1'b0, budget} - {6'd0, added};

  // count since the last flush, whose register takes the old value. It needs
  // no saturation: the bank flushes every lane within 20 cycles, so the count
  // stays below 81.
  always_ff @(posedge clk) begin
    if (flush) begin
      flush_count <= {4'd0, added};
    end else begin
      flush_count <= flush_sum;
    end
  end

  // errors the window can still take and pass, counted down from the limit
  // and stored inverted. The limit is taken at the window's start, which is
  // safe because the configuration is written only while no PC trains.
  always_ff @(posedge clk) begin
    if (window_clear) begin
      budget_n <= ~error_limit;
    end else if (budget_left[8]) begin
      budget_n <= 8'hFF;
    end else begin
      budget_n <= ~budget_left[7:0];
    end
  end

  assign budget = ~budget_n;

  assign window_pass = (budget != 8'd0);

endmodule
