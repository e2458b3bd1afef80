module search_unit
  import trn_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       eval,
  input  logic [2:0] probe_kind,
  input  logic [2:0] probe_index,
  input  logic [7:0] threshold,
  input  logic [7:0] window_count,
  input  logic       any_fail,
  input  logic       load_start,
  input  logic       load_code,
  input  logic [6:0] load_value,
  output logic       start_fail,
  output logic [6:0] code,
  output logic [6:0] left_final,
  output logic [6:0] right_final,
  output logic       valid_final
);

  logic [6:0] start_code;
  logic [6:0] low;
  logic [6:0] high;
  logic [6:0] anchor;
  logic       eye;
  logic       coarse;
  logic       advance;

  logic       pass;
  logic       searching;
  logic       last_left;
  logic       last_right;
  logic       last_coarse;
  logic [6:0] left_edge;
  logic [6:0] low_next;
  logic [6:0] high_next;
  logic [6:0] anchor_next;
  logic       eye_next;
  logic       coarse_next;
  logic       found;

  logic [6:0] operand_a;
  logic [6:0] operand_b;
  logic       carry_in;
  logic [6:0] midpoint;
  logic [6:0] code_next;

  // probe result
  assign pass = (window_count <= threshold) && (window_count != 8'hFF);
  assign start_fail = !pass;
  assign searching = eye && (low != high);
  assign last_left = (probe_kind == PROBE_LEFT) && (probe_index == 3'd6);
  assign last_right = (probe_kind == PROBE_RIGHT) && (probe_index == 3'd6);
  assign last_coarse = (probe_kind == PROBE_COARSE) && (probe_index == 3'd7);
  assign found = eye && pass;

  // search bounds after the probe
  always_comb begin
    low_next = low;
    high_next = high;
    anchor_next = anchor;
    eye_next = eye;
    coarse_next = coarse;
    left_edge = (searching && pass) ? code : high;
    case (probe_kind)
      PROBE_START: begin
        eye_next = pass;
        coarse_next = !pass;
        anchor_next = code;
        low_next = 7'd0;
        high_next = code;
      end
      PROBE_COARSE: begin
        if (coarse && !eye && pass) begin
          eye_next = 1'b1;
          anchor_next = code;
          low_next = 7'd0;
          high_next = code;
        end
      end
      PROBE_LEFT: begin
        if (last_left) begin
          anchor_next = left_edge;
          low_next = anchor;
          high_next = 7'd127;
        end else if (searching && pass) begin
          high_next = code;
        end else if (searching) begin
          low_next = code + 7'd1;
        end
      end
      PROBE_RIGHT: begin
        if (searching && pass) begin
          low_next = code;
        end else if (searching) begin
          high_next = code - 7'd1;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (eval) begin
      low <= low_next;
      high <= high_next;
      anchor <= anchor_next;
      eye <= eye_next;
      coarse <= coarse_next;
    end
  end

  // results of the finished step, and the start of the next one
  always_ff @(posedge clk) begin
    if (load_start) begin
      start_code <= load_value;
    end else if (eval && probe_kind == PROBE_CENTER && found) begin
      start_code <= code;
    end
  end

  always_ff @(posedge clk) begin
    if (eval && probe_kind == PROBE_CENTER) begin
      valid_final <= found;
      left_final <= found ? anchor : start_code;
      right_final <= found ? low : start_code;
    end
  end

  // next code, one cycle after the evaluation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= eval;
    end
  end

  always_comb begin
    operand_a = low;
    operand_b = high;
    carry_in = (probe_kind == PROBE_RIGHT) || last_left;
    if (last_right) begin
      operand_a = anchor;
      operand_b = low;
      carry_in = 1'b0;
    end
  end

  assign midpoint = 7'(({1'b0, operand_a} + {1'b0, operand_b} + {7'd0, carry_in}) >> 1);

  always_comb begin
    code_next = code;
    case (probe_kind)
      PROBE_START: begin
        if (any_fail) begin
          code_next = coarse ? 7'd8 : code;
        end else if (searching) begin
          code_next = midpoint;
        end
      end
      PROBE_COARSE: begin
        if (!last_coarse) begin
          code_next = coarse ? {probe_index + 3'd1, 4'b1000} : code;
        end else if (searching) begin
          code_next = midpoint;
        end
      end
      PROBE_LEFT: begin
        if (searching) begin
          code_next = midpoint;
        end
      end
      PROBE_RIGHT: begin
        if (last_right && eye) begin
          code_next = midpoint;
        end else if (!last_right && searching) begin
          code_next = midpoint;
        end
      end
      PROBE_CENTER: begin
        code_next = start_code;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code <= 7'd0;
    end else if (load_code) begin
      code <= load_value;
    end else if (advance) begin
      code <= code_next;
    end
  end

endmodule
