module width_store (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [7:0]           min_width,

  input  logic                 left_valid,
  input  logic                 right_valid,
  input  logic                 direction,
  input  logic [3:0]           quad,
  input  logic [31:0]          fields,
  input  logic                 clear,

  output logic [39:0]          narrow,
  output logic [1:0][39:0][7:0] width
);

  logic [1:0][31:0] left;
  logic [1:0]       left_clk;
  logic [31:0]      left_of_quad;
  logic [3:0][7:0]  quad_width;

  logic             store_valid;
  logic             store_direction;
  logic [3:0]       store_quad;
  logic [3:0][7:0]  store_width;
  logic [39:0]      store_narrow;

  // left words of the group until their right words come
  for (genvar h = 0; h < 2; h++) begin : g_left
    clock_gate u_gate (
      .clk         (clk),
      .enable      (left_valid && (quad[0] == 1'(h))),
      .test_enable (scan_en),
      .gated_clk   (left_clk[h])
    );

    logic [31:0] word;

    always_ff @(posedge left_clk[h]) begin
      word <= fields;
    end

    assign left[h] = word;
  end

  // width of a lane with an eye is right - left + 1, else 0
  assign left_of_quad = left[quad[0]];

  for (genvar k = 0; k < 4; k++) begin : g_lane
    assign quad_width[k] = (left_of_quad[8 * k + 7] && fields[8 * k + 7])
                         ? ({1'b0, fields[8 * k +: 7]} - {1'b0, left_of_quad[8 * k +: 7]} + 8'd1)
                         : 8'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= right_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (right_valid) begin
      store_direction <= direction;
      store_quad      <= quad;
      store_width     <= quad_width;
    end
  end

  // widths of the run, one gate for each direction and quad
  for (genvar d = 0; d < 2; d++) begin : g_direction
    for (genvar q = 0; q < 10; q++) begin : g_quad
      logic quad_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (store_valid && (store_direction == 1'(d)) && (store_quad == 4'(q))),
        .test_enable (scan_en),
        .gated_clk   (quad_clk)
      );

      logic [3:0][7:0] word;

      always_ff @(posedge quad_clk) begin
        word <= store_width;
      end

      assign width[d][4 * q +: 4] = word;
    end
  end

  // a lane is narrow if any direction of the run is below the minimum width
  always_comb begin
    store_narrow = '0;
    for (int q = 0; q < 10; q++) begin
      for (int k = 0; k < 4; k++) begin
        if (store_valid && (store_quad == 4'(q)) && (store_width[k] < min_width)) begin
          store_narrow[4 * q + k] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      narrow <= '0;
    end else begin
      narrow <= narrow | store_narrow;
    end
  end

endmodule
