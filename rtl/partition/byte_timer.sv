module byte_timer
  import trn_pkg::*;
#(
  parameter int LANES = 1,
  parameter int UNITS = 10
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             eval,
  input  logic             eval_lane,
  input  logic [2:0]       probe_kind,
  input  logic [2:0]       probe_index,
  input  logic [UNITS-1:0] start_fail,
  output logic [4:0]       probe_kind_q,
  output logic             probe_last_q,
  output logic             left_next_q,
  output logic [2:0]       coarse_step_q,
  output logic             any_fail,
  output logic [LANES-1:0] eval_clk,
  output logic [LANES-1:0] final_clk
);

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
