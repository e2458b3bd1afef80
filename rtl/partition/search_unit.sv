module search_unit
  import trn_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [LANES-1:0]      eval_clk,
  input  logic [LANES-1:0]      final_clk,
  input  logic                  eval,
  input  logic                  eval_lane,
  input  logic                  advance,
  input  logic                  advance_lane,
  input  logic [4:0]            probe_kind,
  input  logic                  probe_last,
  input  logic                  left_next,
  input  logic [2:0]            coarse_step,
  input  logic [LANES-1:0]      window_pass,
  input  logic                  any_fail,
  input  logic [LANES-1:0]      load_start,
  input  logic [LANES-1:0]      load_code,
  input  logic [LANES-1:0][6:0] load_value,
  output logic                  start_fail,
  output logic [LANES-1:0][6:0] code,
  output logic [LANES-1:0][6:0] start_code,
  output logic [LANES-1:0][6:0] left_final,
  output logic [LANES-1:0][6:0] right_final,
  output logic [LANES-1:0]      valid_final
);

  // the edge searches keep an inclusive bound (pass side) and an exclusive
  // bound (fail side), so every update is a copy of the probed code
  logic [LANES-1:0][6:0] pass_bound;
  logic [LANES-1:0][7:0] fail_bound;
  logic [LANES-1:0][6:0] anchor;
  logic [LANES-1:0]      eye;
  logic [LANES-1:0]      coarse;
  logic [LANES-1:0]      probing;

  logic       lane;
  logic       pass;
  logic       found;
  logic       hit;
  logic       miss;
  logic       last_left;
  logic       last_right;
  logic       last_coarse;
  logic [6:0] pass_next;
  logic [7:0] fail_next;
  logic [6:0] anchor_next;
  logic       eye_next;
  logic       coarse_next;
  logic       edge_probe;
  logic       coarse_found;
  logic       pass_load;
  logic       anchor_load;
  logic       fail_load;

  logic       step_lane;
  logic [7:0] operand_a;
  logic [6:0] operand_b;
  logic       carry_in;
  logic [6:0] midpoint;
  logic       searching;
  logic [6:0] current;
  logic [6:0] code_next;

  // the probe kind arrives one-hot
  assign last_left = probe_kind[PROBE_LEFT] && probe_last;
  assign last_right = probe_kind[PROBE_RIGHT] && probe_last;
  assign last_coarse = probe_kind[PROBE_COARSE] && probe_last;

  // probe result of the lane under evaluation
  assign lane = (LANES == 2) ? eval_lane : 1'b0;
  assign pass = window_pass[lane];
  assign start_fail = !pass;
  assign found = eye[lane] && pass;
  assign hit = probing[lane] && pass;
  assign miss = probing[lane] && !pass;

  assign edge_probe = probe_kind[PROBE_LEFT] || probe_kind[PROBE_RIGHT];
  assign coarse_found = probe_kind[PROBE_COARSE] && coarse[lane] && !eye[lane] && pass;

  // what the evaluation loads, and which bounds move
  assign pass_next = last_left ? anchor[lane] : code[lane];
  assign anchor_next = (last_left && !hit) ? pass_bound[lane] : code[lane];
  assign fail_next = last_left ? 8'h80 : (edge_probe ? {1'b0, code[lane]} : 8'hFF);
  assign pass_load = probe_kind[PROBE_START] || coarse_found || (edge_probe && hit) || last_left;
  assign anchor_load = probe_kind[PROBE_START] || coarse_found || last_left;
  assign fail_load = probe_kind[PROBE_START] || coarse_found || (edge_probe && miss) || last_left;

  always_comb begin
    eye_next = eye[lane];
    coarse_next = coarse[lane];
    if (probe_kind[PROBE_START]) begin
      eye_next = pass;
      coarse_next = !pass;
    end else if (coarse_found) begin
      eye_next = 1'b1;
    end
  end

  // state of each lane, clocked only in its evaluation cycle and each bound
  // only when it moves
  for (genvar l = 0; l < LANES; l++) begin : g_state
    logic       evaluated;
    logic       pass_clk;
    logic       anchor_clk;
    logic       fail_clk;
    logic       start_clk;
    logic [6:0] pass_n;
    logic [7:0] fail_n;
    logic [6:0] anchor_n;
    logic       eye_q;
    logic       coarse_q;
    logic [6:0] left_q;
    logic [6:0] right_q;
    logic       valid_q;

    assign evaluated = eval && lane == 1'(l);

    clock_gate u_pass_gate (
      .clk         (clk),
      .enable      (evaluated && pass_load),
      .test_enable (scan_en),
      .gated_clk   (pass_clk)
    );

    clock_gate u_anchor_gate (
      .clk         (clk),
      .enable      (evaluated && anchor_load),
      .test_enable (scan_en),
      .gated_clk   (anchor_clk)
    );

    clock_gate u_fail_gate (
      .clk         (clk),
      .enable      (evaluated && fail_load),
      .test_enable (scan_en),
      .gated_clk   (fail_clk)
    );

    // the bounds are stored inverted: the library's flip-flops have only an
    // inverted output, and the bounds' readers want them true
    always_ff @(posedge pass_clk) begin
      pass_n <= ~pass_next;
    end

    always_ff @(posedge anchor_clk) begin
      anchor_n <= ~anchor_next;
    end

    always_ff @(posedge fail_clk) begin
      fail_n <= ~fail_next;
    end

    always_ff @(posedge eval_clk[l]) begin
      eye_q <= eye_next;
      coarse_q <= coarse_next;
    end

    always_ff @(posedge final_clk[l]) begin
      left_q <= anchor[lane];
      right_q <= pass_bound[lane];
      valid_q <= found;
    end

    assign pass_bound[l] = ~pass_n;
    assign fail_bound[l] = ~fail_n;
    assign anchor[l] = ~anchor_n;
    assign eye[l] = eye_q;
    assign coarse[l] = coarse_q;
    assign left_final[l] = left_q;
    assign right_final[l] = right_q;
    assign valid_final[l] = valid_q;

    clock_gate u_start_gate (
      .clk         (clk),
      .enable      (load_start[l] || (evaluated && probe_kind[PROBE_CENTER] && found)),
      .test_enable (scan_en),
      .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk) begin
      start_code[l] <= load_start[l] ? load_value[l] : code[l];
    end
  end

  // next code of the lane that this step serves
  assign step_lane = (LANES == 2) ? advance_lane : 1'b0;
  assign current = code[step_lane];

  always_comb begin
    operand_a = fail_bound[step_lane];
    operand_b = pass_bound[step_lane];
    carry_in = left_next;
    if (last_right) begin
      operand_a = {1'b0, anchor[step_lane]};
    end
  end

  assign midpoint = 7'((operand_a + {1'b0, operand_b} + {7'd0, carry_in}) >> 1);
  assign searching = eye[step_lane] && (midpoint != pass_bound[step_lane]);

  always_comb begin
    code_next = current;
    case (1'b1)
      probe_kind[PROBE_START]: begin
        if (any_fail) begin
          code_next = coarse[step_lane] ? 7'd8 : current;
        end else if (searching) begin
          code_next = midpoint;
        end
      end
      probe_kind[PROBE_COARSE]: begin
        if (!last_coarse) begin
          code_next = coarse[step_lane] ? {coarse_step, 4'b1000} : current;
        end else if (searching) begin
          code_next = midpoint;
        end
      end
      probe_kind[PROBE_LEFT]: begin
        if (searching) begin
          code_next = midpoint;
        end
      end
      probe_kind[PROBE_RIGHT]: begin
        if (last_right ? eye[step_lane] : searching) begin
          code_next = midpoint;
        end
      end
      probe_kind[PROBE_CENTER]: begin
        code_next = start_code[step_lane];
      end
      default: begin
      end
    endcase
  end

  for (genvar l = 0; l < LANES; l++) begin : g_code
    always_ff @(posedge clk) begin
      if (advance && step_lane == 1'(l)) begin
        probing[l] <= searching;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        code[l] <= 7'd0;
      end else if (load_code[l]) begin
        code[l] <= load_value[l];
      end else if (advance && step_lane == 1'(l)) begin
        code[l] <= code_next;
      end
    end
  end

endmodule
