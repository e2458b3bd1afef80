module byte_timer
  import trn_pkg::*;
#(
  parameter int LANES = 1,
  parameter int UNITS = 10
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,
  input  logic [15:0]      settle,
  input  logic [15:0]      dwell,
  input  logic [2:0]       probe_kind,
  input  logic [2:0]       probe_index,
  input  logic [UNITS-1:0] start_fail,
  output logic             window_clear,
  output logic             count_enable,
  output logic             compare_lane,
  output logic             count_lane,
  output logic             eval,
  output logic             eval_lane,
  output logic [4:0]       probe_kind_q,
  output logic             probe_last_q,
  output logic             left_next_q,
  output logic [2:0]       coarse_step_q,
  output logic             any_fail,
  output logic [LANES-1:0] eval_clk,
  output logic [LANES-1:0] final_clk
);

  logic        start_q;
  logic        settling;
  logic [16:0] remaining;
  logic [16:0] window;
  logic        expired;

  assign expired = (remaining == 17'd0);
  assign window = (LANES == 2) ? {dwell, 1'b0} : {1'b0, dwell};
  assign window_clear = start_q;

  // settle, then the compare window, then one evaluation cycle a lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      settling <= 1'b0;
      count_enable <= 1'b0;
      eval <= 1'b0;
    end else begin
      start_q <= start;
      eval <= count_enable && (remaining < 17'(LANES));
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
      remaining <= {1'b0, settle} - 17'd1;
    end else if (settling && expired) begin
      remaining <= window - 17'd1;
    end else begin
      remaining <= remaining - 17'd1;
    end
  end

  // lanes of a shared checker alternate, the first one at the window's first cycle
  if (LANES == 2) begin : g_alternate
    always_ff @(posedge clk) begin
      if (settling && remaining == 17'd1) begin
        compare_lane <= 1'b0;
      end else begin
        compare_lane <= !compare_lane;
      end
      count_lane <= compare_lane;
      eval_lane <= expired;
    end
  end else begin : g_single
    assign compare_lane = 1'b0;
    assign count_lane = 1'b0;
    assign eval_lane = 1'b0;
  end

  // probe of the window, held locally for the byte and decoded for the search units
  always_ff @(posedge clk) begin
    probe_kind_q <= 5'd1 << probe_kind;
    probe_last_q <= (probe_kind == PROBE_COARSE) ? (probe_index == 3'd7) : (probe_index == 3'd6);
    left_next_q <= (probe_kind == PROBE_START) || (probe_kind == PROBE_COARSE) ||
                   (probe_kind == PROBE_LEFT && probe_index != 3'd6);
    coarse_step_q <= probe_index + 3'd1;
  end

  // some lane of the byte failed its start probe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_fail <= 1'b0;
    end else if (eval) begin
      any_fail <= (eval_lane && any_fail) || (probe_kind_q[PROBE_START] && (|start_fail));
    end
  end

  // search state is clocked only in its lane's evaluation cycle
  for (genvar l = 0; l < LANES; l++) begin : g_gate
    clock_gate u_eval_gate (
      .clk         (clk),
      .enable      (eval && eval_lane == 1'(l)),
      .test_enable (scan_en),
      .gated_clk   (eval_clk[l])
    );

    clock_gate u_final_gate (
      .clk         (clk),
      .enable      (eval && eval_lane == 1'(l) && probe_kind_q[PROBE_CENTER]),
      .test_enable (scan_en),
      .gated_clk   (final_clk[l])
    );
  end

endmodule
