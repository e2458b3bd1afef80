module pc_ctrl
  import trn_pkg::*;
#(
  parameter logic [2:0] PC = 3'd0,
  parameter int LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [15:0]  cfg_dwell,
  input  logic [15:0]  cfg_settle,
  input  logic [4:0]   cfg_vref_steps,
  input  logic [5:0]   cfg_vref_start,
  input  logic [5:0]   cfg_vref_inc,
  input  logic [6:0]   cfg_start_code,
  input  logic [7:0]   cfg_threshold,
  input  logic [7:0]   cfg_min_width,
  output logic [7:0]   error_limit,

  input  logic         cmd_valid,
  input  logic [3:0]   cmd_opcode,
  input  logic         cmd_target,
  input  logic [2:0]   cmd_options,
  input  logic [5:0]   cmd_value,
  input  logic [39:0]  cmd_lanes,
  output logic         busy,

  output logic         phy_dly_load,
  output logic         phy_dly_target,
  output logic [5:0]   phy_vref_code,
  output logic         phy_vref_load,
  output logic         phy_vref_target,
  output logic         phy_pat_start,
  output logic         phy_pat_dir,
  output logic         phy_rpr_load,

  output logic         lane_clock_enable,
  output logic         pattern_start,
  output logic         window_clear,
  output logic         count_enable,
  output logic         compare_lane,
  output logic         count_lane,
  output logic         eval,
  output logic         eval_lane,
  output logic         advance,
  output logic         advance_lane,
  output logic [2:0]   probe_kind,
  output logic [2:0]   probe_index,
  input  logic [3:0]   byte_fail,
  output logic         any_fail,
  input  logic [279:0] left_final,
  input  logic [279:0] right_final,
  input  logic [39:0]  valid_final,
  input  logic [279:0] start_code,
  output logic [55:0]  lane_value,
  output logic [39:0]  lane_load,
  output logic         lane_to_start,

  output logic         bank_run,
  output logic         bank_clear,
  output logic [4:0]   bank_step,
  input  logic         bank_clearing,

  output logic         req_valid,
  output logic         req_write,
  output logic         req_bank0,
  output logic         req_bank1,
  output logic [7:0]   req_address,
  output logic [63:0]  req_data,
  output logic [2:0]   req_group,
  input  logic         req_grant,

  input  logic         bus_valid,
  input  logic [2:0]   bus_pc,
  input  logic [2:0]   bus_group,
  input  logic [7:0]   bus_mask,
  input  logic [63:0]  bus_data,

  output logic         stream_request,
  output logic [1:0]   stream_directions,
  input  logic         stream_ack,
  input  logic         done_sent
);

  typedef enum logic [3:0] {
    S_IDLE,
    S_BEGIN,
    S_FETCH,
    S_CLEAR,
    S_PROBE,
    S_FINISH,
    S_RECALL,
    S_SETTLE,
    S_APPLY,
    S_DRAIN_WAIT,
    S_PAUSE,
    S_STREAM_REQUEST,
    S_STREAMING
  } state_t;

  typedef enum logic [2:0] {
    D_IDLE,
    D_FIGURE,
    D_RANK,
    D_COMBINE,
    D_COMPARE,
    D_RECALL_WAIT,
    D_WRITE,
    D_SUMMARY
  } drain_t;

  localparam logic [7:0] PC_OFFSET = 8'(PC) * 8'd5;

  state_t      state;
  drain_t      drain;

  logic [1:0]  directions;
  logic        from_trained;
  logic        direction;
  logic [4:0]  step;
  logic [5:0]  vref;
  logic        timer_start;
  logic [4:0]  probe_clock;
  logic        probe_end;
  logic        step_coarse;
  logic        last_step;
  logic [3:0]  wait_count;
  logic [2:0]  loads_seen;
  logic        bus_hit;
  logic        summary_done;
  logic        compare_done;
  logic        last_best;
  logic        drain_better;
  logic [2:0]  recall_group;
  logic        recall_done;
  logic        center_end;
  logic        timer_start_next;

  logic [2:0]  next_kind;
  logic [2:0]  next_index;

  logic [4:0]  drain_step;
  logic [5:0]  drain_vref;
  logic        drain_coarse;
  logic        drain_last;
  logic [10:0] drain_lane;
  logic [3:0][3:0] wide_count;
  logic [3:0][7:0] wide_width;
  logic [3:0][1:0] narrow_count;
  logic [3:0][7:0] spare_width;
  logic [3:0]  spare_narrow;
  logic [3:0]  repairable;
  logic [3:0][7:0] lane_width;
  logic [3:0]  lane_other;
  logic [3:0][6:0] byte_left;
  logic [3:0][6:0] byte_right;
  logic [7:0][6:0] word_left;
  logic [7:0][6:0] word_right;
  logic [7:0][6:0] word_start;
  logic [7:0]  word_valid;
  logic [3:0]  lane_valid;
  logic [3:0][7:0] staged_width;
  logic [3:0]  staged_valid;
  logic [3:0]  staged_other;
  logic [3:0]  staged_own;
  logic [3:0]  staged_union;
  logic        staged;
  logic        staged_spare;
  logic        eye_seen;
  logic [39:0] other_lanes;
  logic [39:0] other_narrow;
  logic [39:0] step_narrow;
  logic        keep_best;
  logic [4:0]  fetch_select;
  logic [5:0]  figure_count;
  logic [7:0]  figure_width;
  logic [3:0][3:0] byte_count;
  logic [3:0][7:0] byte_width;
  logic [5:0]  combined_count;
  logic [7:0]  combined_width;
  logic        better;
  logic [4:0]  best_step;
  logic [5:0]  best_vref;
  logic [5:0]  best_count;
  logic [7:0]  best_width;
  logic        best_coarse;

  logic [1:0]  fetch_kind;
  logic [2:0]  fetch_group;
  logic        fetch_done;
  logic        take_word;
  logic [63:0] drain_word;
  logic [7:0]  drain_address;
  logic [7:0]  center_address;
  logic [63:0] summary_word;

  assign busy = (state != S_IDLE);
  assign any_fail = |byte_fail;
  assign probe_end = (state == S_PROBE) && advance && (advance_lane == 1'(LANES - 1));
  assign last_step = (step == cfg_vref_steps - 5'd1);
  assign stream_directions = directions;
  assign bus_hit = bus_valid && (bus_pc == PC);
  assign take_word = !req_valid || req_grant;
  assign center_end = probe_end && (probe_kind == PROBE_CENTER);
  assign timer_start_next = (state == S_CLEAR && wait_count >= 4'd4 && !bank_clearing) ||
                            (probe_end && !(probe_kind == PROBE_CENTER && last_step));

  // probe after the one that ends now
  always_comb begin
    next_kind = probe_kind;
    next_index = probe_index + 3'd1;
    case (probe_kind)
      PROBE_START: begin
        next_kind = any_fail ? PROBE_COARSE : PROBE_LEFT;
        next_index = 3'd0;
      end
      PROBE_COARSE: begin
        if (probe_index == 3'd7) begin
          next_kind = PROBE_LEFT;
          next_index = 3'd0;
        end
      end
      PROBE_LEFT: begin
        if (probe_index == 3'd6) begin
          next_kind = PROBE_RIGHT;
          next_index = 3'd0;
        end
      end
      PROBE_RIGHT: begin
        if (probe_index == 3'd6) begin
          next_kind = PROBE_CENTER;
          next_index = 3'd0;
        end
      end
      default: begin
        next_kind = PROBE_START;
        next_index = 3'd0;
      end
    endcase
  end

  // run sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      directions <= 2'd0;
      from_trained <= 1'b0;
      direction <= 1'b0;
      phy_dly_load <= 1'b0;
      phy_dly_target <= 1'b0;
      phy_vref_code <= 6'd0;
      phy_vref_load <= 1'b0;
      phy_vref_target <= 1'b0;
      phy_pat_start <= 1'b0;
      phy_pat_dir <= 1'b0;
      phy_rpr_load <= 1'b0;
      lane_clock_enable <= 1'b1;
      pattern_start <= 1'b0;
      timer_start <= 1'b0;
      probe_kind <= PROBE_START;
      probe_index <= 3'd0;
      bank_run <= 1'b0;
      bank_clear <= 1'b0;
      bank_step <= 5'd0;
      step <= 5'd0;
      vref <= 6'd0;
      step_coarse <= 1'b0;
      wait_count <= 4'd0;
      loads_seen <= 3'd0;
      stream_request <= 1'b0;
    end else begin
      phy_dly_load <= 1'b0;
      phy_vref_load <= 1'b0;
      phy_pat_start <= 1'b0;
      phy_rpr_load <= 1'b0;
      pattern_start <= 1'b0;
      timer_start <= 1'b0;
      bank_clear <= 1'b0;
      lane_clock_enable <= (state != S_IDLE);
      if (wait_count != 4'hF) begin
        wait_count <= wait_count + 4'd1;
      end
      if (bus_hit) begin
        loads_seen <= loads_seen + 3'd1;
      end

      case (state)
        S_IDLE: begin
          if (cmd_valid) begin
            case (cmd_opcode)
              CMD_TRAIN: begin
                if (cmd_options[1:0] != 2'd0) begin
                  state <= S_BEGIN;
                  directions <= cmd_options[1:0];
                  from_trained <= cmd_options[2];
                  direction <= !cmd_options[0];
                  lane_clock_enable <= 1'b1;
                end
              end
              CMD_LOAD_VREF: begin
                phy_vref_code <= cmd_value;
              end
              CMD_APPLY: begin
                phy_dly_load <= cmd_value[0];
                phy_vref_load <= cmd_value[1];
                phy_rpr_load <= cmd_value[2];
                phy_dly_target <= cmd_target;
                phy_vref_target <= cmd_target;
              end
              default: begin
              end
            endcase
          end
        end

        S_BEGIN: begin
          phy_pat_start <= 1'b1;
          phy_pat_dir <= direction;
          phy_dly_target <= direction;
          phy_vref_target <= direction;
          pattern_start <= 1'b1;
          bank_run <= 1'b1;
          bank_clear <= 1'b1;
          step <= 5'd0;
          vref <= cfg_vref_start;
          wait_count <= 4'd0;
          loads_seen <= 3'd0;
          state <= from_trained ? S_FETCH : S_CLEAR;
        end

        S_FETCH: begin
          if (loads_seen == 3'd5) begin
            state <= S_CLEAR;
          end
        end

        S_CLEAR: begin
          if (wait_count >= 4'd4 && !bank_clearing) begin
            state <= S_PROBE;
            phy_dly_load <= 1'b1;
            phy_vref_load <= 1'b1;
            phy_vref_code <= vref;
            timer_start <= 1'b1;
            probe_kind <= PROBE_START;
            probe_index <= 3'd0;
          end
        end

        S_PROBE: begin
          if (probe_kind == PROBE_START && probe_clock == 5'd20) begin
            bank_step <= step;
          end
          if (probe_end) begin
            if (probe_kind == PROBE_START) begin
              step_coarse <= any_fail;
            end
            if (probe_kind == PROBE_CENTER && last_step) begin
              state <= S_FINISH;
            end else begin
              phy_dly_load <= 1'b1;
              timer_start <= 1'b1;
              probe_kind <= next_kind;
              probe_index <= next_index;
              if (probe_kind == PROBE_CENTER) begin
                step <= step + 5'd1;
                vref <= vref + cfg_vref_inc;
                phy_vref_load <= 1'b1;
                phy_vref_code <= vref + cfg_vref_inc;
              end
            end
          end
        end

        // when the last step is the best, its centers are already the lanes' codes
        S_FINISH: begin
          loads_seen <= 3'd0;
          wait_count <= 4'd0;
          if (compare_done) begin
            state <= last_best ? S_SETTLE : S_RECALL;
          end
        end

        S_RECALL: begin
          wait_count <= 4'd0;
          if (loads_seen == 3'd5) begin
            state <= S_SETTLE;
          end
        end

        S_SETTLE: begin
          if (wait_count >= 4'd2) begin
            state <= S_APPLY;
          end
        end

        S_APPLY: begin
          phy_dly_load <= 1'b1;
          phy_vref_load <= 1'b1;
          phy_vref_code <= best_vref;
          state <= S_DRAIN_WAIT;
        end

        // the drain of the last step outlasts a flush round, so the bank stops here
        S_DRAIN_WAIT: begin
          if (summary_done) begin
            bank_run <= 1'b0;
            if (!direction && directions[1]) begin
              direction <= 1'b1;
              wait_count <= 4'd0;
              state <= S_PAUSE;
            end else begin
              state <= S_STREAM_REQUEST;
              stream_request <= 1'b1;
            end
          end
        end

        // a bank pair in flight ends before the clear of the next direction
        S_PAUSE: begin
          if (wait_count >= 4'd6) begin
            state <= S_BEGIN;
          end
        end

        S_STREAM_REQUEST: begin
          if (stream_ack) begin
            stream_request <= 1'b0;
            state <= S_STREAMING;
          end
        end

        S_STREAMING: begin
          if (done_sent) begin
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // the least count that fails a probe, registered here so that its wires stay
  // inside the PC; a saturated count of 255 fails at any threshold
  always_ff @(posedge clk) begin
    error_limit <= (cfg_threshold == 8'hFF) ? 8'hFF : cfg_threshold + 8'd1;
  end

  // probe timer of all four bytes: settle, then the compare window, then one
  // evaluation cycle a lane; the probe ends at the last lane's search step
  logic        start_q;
  logic        settling;
  logic [16:0] remaining;
  logic [16:0] window;
  logic        expired;

  assign expired = (remaining == 17'd0);
  assign window = (LANES == 2) ? {cfg_dwell, 1'b0} : {1'b0, cfg_dwell};
  assign window_clear = start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      settling <= 1'b0;
      count_enable <= 1'b0;
      eval <= 1'b0;
    end else begin
      start_q <= timer_start;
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
      remaining <= {1'b0, cfg_settle} - 17'd1;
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

  // search step LANES cycles after the evaluation, so that the start probe's
  // outcome of the whole PC is known
  logic [LANES-1:0] advance_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance_q <= '0;
    end else begin
      advance_q <= LANES'({advance_q, eval});
    end
  end

  assign advance = advance_q[LANES-1];

  if (LANES == 2) begin : g_advance_lane
    logic [1:0] lane_q;

    always_ff @(posedge clk) begin
      lane_q <= {lane_q[0], eval_lane};
    end
    assign advance_lane = lane_q[1];
  end else begin : g_advance_single
    assign advance_lane = 1'b0;
  end

  // cycles since the probe's load, counted to the bank step's update
  always_ff @(posedge clk) begin
    if (timer_start_next) begin
      probe_clock <= 5'd0;
    end else if (probe_clock != 5'd21) begin
      probe_clock <= probe_clock + 5'd1;
    end
  end

  // lane loads: start codes at a direction's start, recalled or commanded codes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_load <= 40'd0;
      lane_to_start <= 1'b0;
    end else if (state == S_BEGIN) begin
      lane_load <= {40{1'b1}};
      lane_to_start <= 1'b1;
    end else if (bus_hit) begin
      for (int j = 0; j < 40; j++) begin
        lane_load[j] <= (3'(j / 8) == bus_group) && bus_mask[j % 8];
      end
      lane_to_start <= (state == S_FETCH);
    end else begin
      lane_load <= 40'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (state == S_BEGIN) begin
        lane_value[7 * k +: 7] <= cfg_start_code;
      end else if (state == S_FETCH && !bus_data[8 * k + 7]) begin
        lane_value[7 * k +: 7] <= cfg_start_code;
      end else begin
        lane_value[7 * k +: 7] <= bus_data[8 * k +: 7];
      end
    end
  end

  // the other direction's narrow lanes: a MASK loads them for a run of one
  // direction, and in a run of both read ranks against none while its best
  // step's lanes are kept here for write
  assign keep_best = (directions == 2'b11) && !direction;
  assign other_narrow = keep_best ? 40'd0 : other_lanes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      other_lanes <= 40'd0;
    end else if (state == S_IDLE && cmd_valid && cmd_opcode == CMD_MASK) begin
      other_lanes <= cmd_lanes;
    end else if (drain == D_COMPARE && better && keep_best) begin
      other_lanes <= step_narrow;
    end
  end

  // step figure over the ten lanes of each byte, one lane a cycle
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      byte_left[b] = 7'd0;
      byte_right[b] = 7'd0;
      lane_valid[b] = 1'b0;
      lane_other[b] = 1'b0;
      for (int d = 0; d < 10; d++) begin
        if (drain_lane[d]) begin
          byte_left[b] = left_final[7 * (10 * b + d) +: 7];
          byte_right[b] = right_final[7 * (10 * b + d) +: 7];
          lane_valid[b] = valid_final[10 * b + d];
          lane_other[b] = other_narrow[10 * b + d];
        end
      end
      lane_width[b] = {1'b0, byte_right[b]} - {1'b0, byte_left[b]} + 8'd1;
    end
  end

  // the spare is staged in the cycle after lane 9 is selected
  assign staged_spare = drain_lane[10];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      staged_own[b] = !staged_valid[b] || (staged_width[b] < cfg_min_width);
      staged_union[b] = staged_own[b] || staged_other[b];
      repairable[b] = (narrow_count[b] == 2'd1) && !spare_narrow[b];
    end
  end

  always_comb begin
    combined_count = 6'd0;
    combined_width = 8'hFF;
    for (int b = 0; b < 4; b++) begin
      combined_count = combined_count + 6'(byte_count[b]);
      if (byte_width[b] < combined_width) begin
        combined_width = byte_width[b];
      end
    end
    if (combined_count == 6'd0) begin
      combined_width = 8'd0;
    end
  end

  assign better = (drain_step == 5'd0) || (figure_count > best_count) ||
                  (figure_count == best_count && figure_width > best_width);

  // result words of the finished step, where a lane without an eye reports its
  // start code; a lane with an eye took its center as its start code at the
  // center probe, so the center words are the start codes
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      word_left[k] = 7'd0;
      word_right[k] = 7'd0;
      word_valid[k] = 1'b0;
      word_start[k] = 7'd0;
      for (int g = 0; g < 5; g++) begin
        if (fetch_select[g]) begin
          word_left[k] = left_final[7 * (8 * g + k) +: 7];
          word_right[k] = right_final[7 * (8 * g + k) +: 7];
          word_valid[k] = valid_final[8 * g + k];
          word_start[k] = start_code[7 * (8 * g + k) +: 7];
        end
      end
      if (!word_valid[k]) begin
        word_left[k] = word_start[k];
        word_right[k] = word_start[k];
      end
      case (fetch_kind)
        KIND_LEFT:  drain_word[8 * k +: 8] = {word_valid[k], word_left[k]};
        KIND_RIGHT: drain_word[8 * k +: 8] = {word_valid[k], word_right[k]};
        default:    drain_word[8 * k +: 8] = {word_valid[k], word_start[k]};
      endcase
    end
  end

  assign drain_address = (direction ? 8'd120 : 8'd0) + {1'b0, fetch_kind, 5'd0} +
                         {3'd0, fetch_kind, 3'd0} + PC_OFFSET + {5'd0, fetch_group};
  assign center_address = (direction ? 8'd120 : 8'd0) + 8'd80 + PC_OFFSET + {5'd0, recall_group};
  assign summary_word = {RES_SUMMARY, direction, 2'b00, PC, 1'b0, best_step, best_vref, best_count,
                         best_width, best_coarse, !eye_seen, 26'd0};

  // tallies of the staged lane in each byte, cleared while the drain is idle
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (drain == D_IDLE) begin
        wide_count[b] <= 4'd0;
        wide_width[b] <= 8'hFF;
        narrow_count[b] <= 2'd0;
      end else if (staged) begin
        step_narrow[10 * b +: 10] <= {staged_own[b], step_narrow[10 * b + 1 +: 9]};
        if (staged_spare) begin
          spare_width[b] <= staged_width[b];
          spare_narrow[b] <= staged_union[b];
        end else if (staged_union[b]) begin
          if (narrow_count[b] != 2'd2) begin
            narrow_count[b] <= narrow_count[b] + 2'd1;
          end
        end else begin
          wide_count[b] <= wide_count[b] + 4'd1;
          if (staged_width[b] < wide_width[b]) begin
            wide_width[b] <= staged_width[b];
          end
        end
      end
    end
  end

  // background drain of each finished step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= D_IDLE;
      summary_done <= 1'b0;
      compare_done <= 1'b0;
      eye_seen <= 1'b0;
      req_valid <= 1'b0;
      req_write <= 1'b0;
      req_bank0 <= 1'b0;
      req_bank1 <= 1'b0;
      fetch_done <= 1'b0;
    end else begin
      if (state == S_BEGIN) begin
        summary_done <= 1'b0;
        compare_done <= 1'b0;
        eye_seen <= 1'b0;
      end

      case (drain)
        D_IDLE: begin
          if (center_end) begin
            drain <= D_FIGURE;
            drain_step <= step;
            drain_vref <= vref;
            drain_coarse <= step_coarse;
            drain_last <= last_step;
            drain_lane <= 11'd1;
            staged <= 1'b0;
          end
        end

        // one lane of each byte a cycle, its width registered and then judged
        // against MIN_WIDTH and the other direction
        D_FIGURE: begin
          drain_lane <= {drain_lane[9:0], 1'b0};
          staged <= !drain_lane[10];
          staged_width <= lane_width;
          staged_valid <= lane_valid;
          staged_other <= lane_other;
          if (staged && (staged_valid != 4'd0)) begin
            eye_seen <= 1'b1;
          end
          if (drain_lane[10]) begin
            drain <= D_RANK;
          end
        end

        // a repairable byte counts the spare in place of its narrow lane, and
        // every other byte leaves the spare out
        D_RANK: begin
          for (int b = 0; b < 4; b++) begin
            if (repairable[b]) begin
              byte_count[b] <= wide_count[b] + 4'd1;
              byte_width[b] <= (spare_width[b] < wide_width[b]) ? spare_width[b] : wide_width[b];
            end else begin
              byte_count[b] <= wide_count[b];
              byte_width[b] <= wide_width[b];
            end
          end
          drain <= D_COMBINE;
        end

        D_COMBINE: begin
          figure_count <= combined_count;
          figure_width <= combined_width;
          drain <= D_COMPARE;
        end

        D_COMPARE: begin
          if (better) begin
            best_step <= drain_step;
            best_vref <= drain_vref;
            best_count <= figure_count;
            best_width <= figure_width;
            best_coarse <= drain_coarse;
          end
          drain_better <= better;
          fetch_kind <= 2'd0;
          fetch_group <= 3'd0;
          fetch_select <= 5'b00001;
          fetch_done <= 1'b0;
          if (drain_last) begin
            compare_done <= 1'b1;
            last_best <= better;
            drain <= D_RECALL_WAIT;
          end else begin
            drain <= D_WRITE;
          end
        end

        D_RECALL_WAIT: begin
          if (state == S_DRAIN_WAIT) begin
            drain <= D_WRITE;
          end
        end

        D_WRITE: begin
          if (take_word) begin
            if (fetch_done) begin
              req_valid <= 1'b0;
              if (req_valid) begin
                drain <= drain_last ? D_SUMMARY : D_IDLE;
              end
            end else begin
              req_valid <= 1'b1;
              req_write <= 1'b1;
              req_bank0 <= 1'b1;
              req_bank1 <= drain_better;
              req_address <= drain_address;
              req_data <= drain_word;
              fetch_select <= {fetch_select[3:0], fetch_select[4]};
              if (fetch_group == 3'd4) begin
                fetch_group <= 3'd0;
                fetch_kind <= fetch_kind + 2'd1;
                fetch_done <= (fetch_kind == 2'd2);
              end else begin
                fetch_group <= fetch_group + 3'd1;
              end
            end
          end
        end

        D_SUMMARY: begin
          if (!req_valid && !summary_done) begin
            req_valid <= 1'b1;
            req_write <= 1'b1;
            req_bank0 <= 1'b0;
            req_bank1 <= 1'b1;
            req_address <= 8'd240 + {4'd0, direction, PC};
            req_data <= summary_word;
          end else if (req_grant) begin
            req_valid <= 1'b0;
            summary_done <= 1'b1;
            drain <= D_IDLE;
          end
        end

        default: begin
          drain <= D_IDLE;
        end
      endcase

      // center words of bank 1 for start codes or the final load
      if (state == S_BEGIN || state == S_FINISH) begin
        recall_group <= 3'd0;
        recall_done <= 1'b0;
      end
      if ((state == S_FETCH || state == S_RECALL) && take_word) begin
        if (recall_done) begin
          req_valid <= 1'b0;
        end else begin
          req_valid <= 1'b1;
          req_write <= 1'b0;
          req_bank0 <= 1'b0;
          req_bank1 <= 1'b1;
          req_address <= center_address;
          req_group <= recall_group;
          recall_group <= recall_group + 3'd1;
          recall_done <= (recall_group == 3'd4);
        end
      end
    end
  end

endmodule
