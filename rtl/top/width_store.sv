module width_store (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [7:0]            narrow_limit,

  input  logic                  left_valid,
  input  logic                  right_valid,
  input  logic                  direction,
  input  logic [3:0]            quad,
  input  logic [31:0]           fields,
  input  logic                  clear,

  output logic [1:0][39:0]      narrow,
  output logic [1:0][39:0][7:0] span
);

  logic             left_q;
  logic             right_q;
  logic             direction_q;
  logic [3:0]       quad_q;
  logic [31:0]      fields_q;
  logic [1:0][31:0] left;
  logic [1:0]       left_clk;
  logic [31:0]      left_of_quad;
  logic [3:0][7:0]  quad_span;

  logic             store_valid;
  logic             store_direction;
  logic [3:0]       store_quad;
  logic [3:0][7:0]  store_span;
  logic [39:0]      store_narrow;

  // lane words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_q  <= 1'b0;
      right_q <= 1'b0;
    end else begin
      left_q  <= left_valid;
      right_q <= right_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (left_valid || right_valid) begin
      direction_q <= direction;
      quad_q      <= quad;
      fields_q    <= fields;
    end
  end

  // left words
  for (genvar h = 0; h < 2; h++) begin : g_left
    logic [31:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (left_q && (quad_q[0] == 1'(h))),
      .test_enable (scan_en),
      .gated_clk   (left_clk[h])
    );

    always_ff @(posedge left_clk[h]) begin
      word <= fields_q;
    end

    assign left[h] = word;
  end

  // a span holds the valid bit and right - left, one less than the width
  assign left_of_quad = left[quad_q[0]];

  for (genvar k = 0; k < 4; k++) begin : g_lane
    assign quad_span[k] = {left_of_quad[8 * k + 7] && fields_q[8 * k + 7],
                           fields_q[8 * k +: 7] - left_of_quad[8 * k +: 7]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= right_q;
    end
  end

  always_ff @(posedge clk) begin
    if (right_q) begin
      store_direction <= direction_q;
      store_quad      <= quad_q;
      store_span      <= quad_span;
    end
  end

  // spans, one gate for each direction and quad
  for (genvar d = 0; d < 2; d++) begin : g_direction
    for (genvar q = 0; q < 10; q++) begin : g_quad
      logic            quad_clk;
      logic [3:0][7:0] word;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (store_valid && (store_direction == 1'(d)) && (store_quad == 4'(q))),
        .test_enable (scan_en),
        .gated_clk   (quad_clk)
      );

      always_ff @(posedge quad_clk) begin
        word <= store_span;
      end

      assign span[d][4 * q +: 4] = word;
    end
  end

  // narrow lanes of each direction
  always_comb begin
    store_narrow = '0;
    for (int q = 0; q < 10; q++) begin
      for (int k = 0; k < 4; k++) begin
        if (store_valid && (store_quad == 4'(q)) && (!store_span[k][7] || ({1'b0, store_span[k][6:0]} < narrow_limit))) begin
          store_narrow[4 * q + k] = 1'b1;
        end
      end
    end
  end

  for (genvar d = 0; d < 2; d++) begin : g_narrow
    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        narrow[d] <= '0;
      end else if (store_valid && (store_direction == 1'(d))) begin
        narrow[d] <= narrow[d] | store_narrow;
      end
    end
  end

endmodule
