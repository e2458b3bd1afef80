module byte_timer
  import trn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] settle,
  input  logic [15:0] dwell,
  input  logic [2:0]  probe_kind,
  input  logic [2:0]  probe_index,
  input  logic [9:0]  start_fail,
  output logic        window_clear,
  output logic        count_enable,
  output logic        eval,
  output logic [2:0]  probe_kind_q,
  output logic [2:0]  probe_index_q,
  output logic        any_fail
);

  logic        start_q;
  logic        settling;
  logic [15:0] remaining;
  logic        expired;

  assign expired = (remaining == 16'd0);
  assign window_clear = start_q;

  // settle, then the compare window, then one evaluation cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      settling <= 1'b0;
      count_enable <= 1'b0;
      eval <= 1'b0;
    end else begin
      start_q <= start;
      eval <= count_enable && expired;
      if (start_q) begin
        settling <= 1'b1;
      end else if (settling && expired) begin
        settling <= 1'b0;
      end
      if (settling && expired && !start_q) begin
        count_enable <= 1'b1;
      end else if (count_enable && expired) begin
        count_enable <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_q) begin
      remaining <= settle - 16'd1;
    end else if (settling && expired) begin
      remaining <= dwell - 16'd1;
    end else begin
      remaining <= remaining - 16'd1;
    end
  end

  // probe of the window, held locally for the byte
  always_ff @(posedge clk) begin
    probe_kind_q <= probe_kind;
    probe_index_q <= probe_index;
  end

  // some lane of the byte failed its start probe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_fail <= 1'b0;
    end else if (eval) begin
      any_fail <= (probe_kind_q == PROBE_START) && (|start_fail);
    end
  end

endmodule
