module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic meta;
  logic held;
  logic stage1;
  logic stage2;

  // asserted at once, released on the second edge
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // two plain stages, so that every user of the reset sees it change only at a clock edge
  always_ff @(posedge clk) begin
    stage1 <= held;
    stage2 <= stage1;
  end

  assign sync_rst_n = stage2;

endmodule
