module part_ctrl
  import trn_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cmd_valid,
  input  logic [63:0]  cmd_data,
  output logic         cmd_ready,
  output logic         res_valid,
  output logic [63:0]  res_data,
  input  logic         res_ready,

  output logic [15:0]  cfg_dwell,
  output logic [15:0]  cfg_settle,
  output logic [7:0]   cfg_threshold,
  output logic [4:0]   cfg_vref_steps,
  output logic [5:0]   cfg_vref_start,
  output logic [5:0]   cfg_vref_inc,
  output logic [6:0]   cfg_start_code,
  output logic [1:0]   cfg_pat_mode,
  output logic [30:0]  cfg_pat_seed,
  output logic [7:0]   cfg_pat_latency,
  output logic [7:0]   cfg_min_width,
  output logic [1:0]   phy_pat_mode,
  output logic [30:0]  phy_pat_seed,

  output logic [7:0]   pc_cmd_valid,
  output logic [3:0]   pc_cmd_opcode,
  output logic         pc_cmd_target,
  output logic [2:0]   pc_cmd_options,
  output logic [5:0]   pc_cmd_value,
  output logic [39:0]  pc_cmd_fields,
  input  logic [7:0]   pc_busy,

  output logic [31:0]  repair_load,
  output logic [3:0]   repair_lane,
  output logic         repair_enable,

  output logic [7:0]   bank_read,
  output logic [7:0]   bank_address,
  input  logic [511:0] bank_data,

  output logic         result_enable0,
  output logic         result_enable1,
  output logic         result_write,
  output logic [7:0]   result_address,
  output logic [63:0]  result_write_data,
  input  logic [63:0]  result_data0,
  input  logic [63:0]  result_data1,

  input  logic [7:0]   req_valid,
  input  logic [7:0]   req_write,
  input  logic [7:0]   req_bank0,
  input  logic [7:0]   req_bank1,
  input  logic [63:0]  req_address,
  input  logic [511:0] req_data,
  input  logic [23:0]  req_group,
  output logic [7:0]   req_grant,

  output logic         bus_valid,
  output logic [2:0]   bus_pc,
  output logic [2:0]   bus_group,
  output logic [7:0]   bus_mask,
  output logic [63:0]  bus_data,

  input  logic [7:0]   stream_request,
  input  logic [15:0]  stream_directions,
  output logic [7:0]   stream_ack,
  output logic [7:0]   done_sent
);

  typedef enum logic [2:0] {
    E_IDLE,
    E_BANK_WAIT,
    E_RESULT_REQUEST,
    E_RESULT_WAIT,
    E_PUSH_LOW,
    E_PUSH_HIGH,
    E_PUSH_BUSY
  } exec_t;

  typedef enum logic [2:0] {
    T_IDLE,
    T_READ,
    T_WAIT,
    T_PUSH_LOW,
    T_PUSH_HIGH,
    T_DONE
  } stream_t;

  localparam logic [1:0] DEST_LOAD = 2'd0;
  localparam logic [1:0] DEST_STREAM = 2'd1;
  localparam logic [1:0] DEST_READBACK = 2'd2;

  // link registers at the pins
  logic        cmd_valid_q;
  logic [63:0] cmd_data_q;
  logic        res_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid_q <= 1'b0;
      res_ready_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
      res_ready_q <= res_ready;
    end
  end

  always_ff @(posedge clk) begin
    cmd_data_q <= cmd_data;
  end

  // ready stays high only while five more words fit the command queue
  logic [7:0][47:0] cmd_queue;
  logic [2:0]  cmd_write_ptr;
  logic [2:0]  cmd_read_ptr;
  logic [3:0]  cmd_count;
  logic        cmd_pop;
  logic [47:0] head;
  logic [3:0]  head_opcode;
  logic [3:0]  cmd_opcode_in;
  logic [2:0]  head_pc;
  logic [3:0]  head_bank;

  assign head = cmd_queue[cmd_read_ptr];
  assign head_opcode = head[47:44];
  assign head_pc = head[42:40];
  assign head_bank = head[39:36];

  // a word with any of bits 59:44 set is queued as an unknown command and dropped
  assign cmd_opcode_in = (cmd_data_q[59:44] != 16'd0) ? 4'h0 : cmd_data_q[63:60];

  always_ff @(posedge clk) begin
    if (cmd_valid_q) begin
      cmd_queue[cmd_write_ptr] <= {cmd_opcode_in, cmd_data_q[43:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_write_ptr <= 3'd0;
      cmd_read_ptr <= 3'd0;
      cmd_count <= 4'd0;
      cmd_ready <= 1'b0;
    end else begin
      if (cmd_valid_q) begin
        cmd_write_ptr <= cmd_write_ptr + 3'd1;
      end
      if (cmd_pop) begin
        cmd_read_ptr <= cmd_read_ptr + 3'd1;
      end
      cmd_count <= cmd_count + {3'd0, cmd_valid_q} - {3'd0, cmd_pop};
      cmd_ready <= (cmd_count <= 4'd3);
    end
  end

  // result queue and the res_ pins
  logic [3:0][63:0] out_queue;
  logic [1:0]  out_write_ptr;
  logic [1:0]  out_read_ptr;
  logic [2:0]  out_count;
  logic        out_full;
  logic        out_pop;
  logic        out_push;
  logic [63:0] out_word;
  logic [63:0] out_head;

  assign out_full = (out_count == 3'd4);
  assign out_pop = res_ready_q && (out_count != 3'd0);
  assign out_head = out_queue[out_read_ptr];

  always_ff @(posedge clk) begin
    if (out_push) begin
      out_queue[out_write_ptr] <= out_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_write_ptr <= 2'd0;
      out_read_ptr <= 2'd0;
      out_count <= 3'd0;
      res_valid <= 1'b0;
      res_data <= 64'd0;
      done_sent <= 8'd0;
    end else begin
      if (out_push) begin
        out_write_ptr <= out_write_ptr + 2'd1;
      end
      if (out_pop) begin
        out_read_ptr <= out_read_ptr + 2'd1;
      end
      out_count <= out_count + {2'd0, out_push} - {2'd0, out_pop};
      res_valid <= out_pop;
      done_sent <= 8'd0;
      if (out_pop) begin
        res_data <= out_head;
        if (out_head[63:60] == RES_DONE) begin
          done_sent[out_head[56:54]] <= 1'b1;
        end
      end
    end
  end

  // result bank port: read tags follow the access to the read register
  logic        exec_read;
  logic        exec_read_bank1;
  logic        stream_read;
  logic [7:0]  stream_address;
  logic [7:0]  eligible;
  logic        pick_valid;
  logic [2:0]  pick;
  logic [2:0]  round_robin;
  logic        tag_valid_next;
  logic [1:0]  tag_dest_next;
  logic [2:0][0:0] tag_valid;
  logic [2:0][1:0] tag_dest;
  logic [2:0][2:0] tag_pc;
  logic [2:0][2:0] tag_group;
  logic [63:0] tag_data;
  logic        tag_load;
  logic        tag_stream;
  logic        tag_readback;

  assign eligible = req_valid & ~req_grant;

  always_comb begin
    pick_valid = 1'b0;
    pick = 3'd0;
    for (int offset = 7; offset >= 0; offset--) begin
      if (eligible[round_robin + 3'(offset)]) begin
        pick_valid = 1'b1;
        pick = round_robin + 3'(offset);
      end
    end
  end

  always_comb begin
    result_enable0 = 1'b0;
    result_enable1 = 1'b0;
    result_write = 1'b0;
    result_address = 8'd0;
    result_write_data = req_data[64 * pick +: 64];
    tag_valid_next = 1'b0;
    tag_dest_next = DEST_LOAD;
    if (exec_read) begin
      result_enable0 = !exec_read_bank1;
      result_enable1 = exec_read_bank1;
      result_address = head[7:0];
      tag_valid_next = 1'b1;
      tag_dest_next = DEST_READBACK;
    end else if (stream_read) begin
      result_enable1 = 1'b1;
      result_address = stream_address;
      tag_valid_next = 1'b1;
      tag_dest_next = DEST_STREAM;
    end else if (pick_valid) begin
      result_write = req_write[pick];
      result_enable0 = req_write[pick] && req_bank0[pick];
      result_enable1 = !req_write[pick] || req_bank1[pick];
      result_address = req_address[8 * pick +: 8];
      tag_valid_next = !req_write[pick];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_grant <= 8'd0;
      round_robin <= 3'd0;
      tag_valid <= '0;
    end else begin
      req_grant <= 8'd0;
      if (!exec_read && !stream_read && pick_valid) begin
        req_grant[pick] <= 1'b1;
        round_robin <= pick + 3'd1;
      end
      tag_valid <= {tag_valid[1:0], tag_valid_next};
    end
  end

  always_ff @(posedge clk) begin
    tag_dest <= {tag_dest[1:0], tag_dest_next};
    tag_pc <= {tag_pc[1:0], pick};
    tag_group <= {tag_group[1:0], req_group[3 * pick +: 3]};
  end

  assign tag_data = result_data0 | result_data1;
  assign tag_load = tag_valid[2] && (tag_dest[2] == DEST_LOAD);
  assign tag_stream = tag_valid[2] && (tag_dest[2] == DEST_STREAM);
  assign tag_readback = tag_valid[2] && (tag_dest[2] == DEST_READBACK);

  // command execution, one command at a time
  exec_t       exec;
  logic [1:0]  gap;
  logic [1:0]  bank_wait;
  logic [63:0] readback;
  logic        exec_push;
  logic [63:0] exec_word;
  logic        load_code;

  assign exec_read = (exec == E_RESULT_REQUEST);
  assign exec_read_bank1 = head_bank[0];
  // a LOAD_CODE for a PC that is training is taken off the queue and dropped
  assign load_code = (exec == E_IDLE) && (gap == 2'd0) && (cmd_count != 4'd0) &&
                     (head_opcode == CMD_LOAD_CODE) && !tag_load && !pc_busy[head_pc];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exec <= E_IDLE;
      gap <= 2'd0;
      pc_cmd_valid <= 8'd0;
      repair_load <= 32'd0;
      bank_read <= 8'd0;
      cfg_dwell <= 16'd32;
      cfg_settle <= 16'd24;
      cfg_threshold <= 8'd0;
      cfg_vref_steps <= 5'd25;
      cfg_vref_start <= 6'd0;
      cfg_vref_inc <= 6'd2;
      cfg_start_code <= 7'd64;
      cfg_pat_mode <= PAT_PRBS31;
      cfg_pat_seed <= 31'h7FFFFFFF;
      cfg_pat_latency <= 8'd8;
      cfg_min_width <= 8'd12;
      phy_pat_mode <= PAT_PRBS31;
      phy_pat_seed <= 31'h7FFFFFFF;
    end else begin
      pc_cmd_valid <= 8'd0;
      repair_load <= 32'd0;
      bank_read <= 8'd0;
      if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end

      case (exec)
        E_IDLE: begin
          if (gap == 2'd0 && cmd_count != 4'd0) begin
            case (head_opcode)
              CMD_CFG: begin
                gap <= 2'd3;
                case (head[43:32])
                  REG_DWELL[11:0]:       cfg_dwell <= head[15:0];
                  REG_SETTLE[11:0]:      cfg_settle <= head[15:0];
                  REG_THRESHOLD[11:0]:   cfg_threshold <= head[7:0];
                  REG_VREF_STEPS[11:0]:  cfg_vref_steps <= head[4:0];
                  REG_VREF_START[11:0]:  cfg_vref_start <= head[5:0];
                  REG_VREF_INC[11:0]:    cfg_vref_inc <= head[5:0];
                  REG_START_CODE[11:0]:  cfg_start_code <= head[6:0];
                  // the pattern ports have registers of their own beside the generators' copies
                  REG_PAT_MODE[11:0]: begin
                    cfg_pat_mode <= head[1:0];
                    phy_pat_mode <= head[1:0];
                  end
                  REG_PAT_SEED[11:0]: begin
                    cfg_pat_seed <= head[30:0];
                    phy_pat_seed <= head[30:0];
                  end
                  REG_PAT_LATENCY[11:0]: cfg_pat_latency <= head[7:0];
                  REG_MIN_WIDTH[11:0]:   cfg_min_width <= head[7:0];
                  default: begin
                  end
                endcase
              end
              CMD_TRAIN, CMD_LOAD_VREF, CMD_APPLY, CMD_MASK: begin
                gap <= 2'd3;
                pc_cmd_valid[head_pc] <= 1'b1;
              end
              CMD_LOAD_RPR: begin
                gap <= 2'd3;
                if (!pc_busy[head_pc]) begin
                  repair_load[{head_pc, head[37:36]}] <= 1'b1;
                end
              end
              CMD_LOAD_CODE: begin
                if (!tag_load) begin
                  gap <= 2'd3;
                end
              end
              CMD_MEM_RD: begin
                if (head_bank[3]) begin
                  exec <= E_RESULT_REQUEST;
                end else if (pc_busy[head_bank[2:0]]) begin
                  exec <= E_PUSH_BUSY;
                end else begin
                  bank_read[head_bank[2:0]] <= 1'b1;
                  bank_wait <= 2'd3;
                  exec <= E_BANK_WAIT;
                end
              end
              default: begin
              end
            endcase
          end
        end

        E_BANK_WAIT: begin
          bank_wait <= bank_wait - 2'd1;
          if (bank_wait == 2'd0) begin
            readback <= bank_data[64 * head_bank[2:0] +: 64];
            exec <= E_PUSH_LOW;
          end
        end

        E_RESULT_REQUEST: begin
          exec <= E_RESULT_WAIT;
        end

        E_RESULT_WAIT: begin
          if (tag_readback) begin
            readback <= tag_data;
            exec <= E_PUSH_LOW;
          end
        end

        E_PUSH_LOW: begin
          if (!out_full) begin
            exec <= E_PUSH_HIGH;
          end
        end

        E_PUSH_HIGH, E_PUSH_BUSY: begin
          if (!out_full) begin
            exec <= E_IDLE;
            gap <= 2'd3;
          end
        end

        default: begin
          exec <= E_IDLE;
        end
      endcase
    end
  end

  assign cmd_pop = (exec == E_IDLE && gap == 2'd0 && cmd_count != 4'd0 &&
                    head_opcode != CMD_MEM_RD && (head_opcode != CMD_LOAD_CODE || !tag_load)) ||
                   ((exec == E_PUSH_HIGH || exec == E_PUSH_BUSY) && !out_full);

  always_ff @(posedge clk) begin
    pc_cmd_opcode <= head_opcode;
    pc_cmd_fields <= head[39:0];
    bank_address <= head[7:0];
    repair_lane <= head[3:0];
    repair_enable <= head[4];
  end

  assign pc_cmd_target = pc_cmd_fields[39];
  assign pc_cmd_options = pc_cmd_fields[34:32];
  assign pc_cmd_value = pc_cmd_fields[5:0];

  // loads to the lanes: recalled center words, or a commanded quad
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= tag_load || load_code;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_load) begin
      bus_pc <= tag_pc[2];
      bus_group <= tag_group[2];
      bus_mask <= 8'hFF;
      bus_data <= tag_data;
    end else begin
      bus_pc <= head_pc;
      bus_group <= head[38:36];
      bus_mask <= head[35] ? 8'hF0 : 8'h0F;
      bus_data <= {head[31:0], head[31:0]};
    end
  end

  always_comb begin
    exec_push = 1'b0;
    exec_word = {RES_READ_BUSY, 60'd0};
    case (exec)
      E_PUSH_LOW: begin
        exec_push = 1'b1;
        exec_word = {RES_READ, 1'b0, 27'd0, readback[31:0]};
      end
      E_PUSH_HIGH: begin
        exec_push = 1'b1;
        exec_word = {RES_READ, 1'b1, 27'd0, readback[63:32]};
      end
      E_PUSH_BUSY: begin
        exec_push = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // result stream of a finished run
  stream_t     stream;
  logic [2:0]  stream_pc;
  logic [1:0]  stream_dirs;
  logic        stream_dir;
  logic [1:0]  stream_kind;
  logic [2:0]  stream_group;
  logic        stream_summary;
  logic [63:0] stream_data;
  logic        stream_push;
  logic [63:0] stream_word;
  logic        stream_pushed;
  logic        stream_found;
  logic [2:0]  stream_first;

  assign stream_read = (stream == T_READ) && !exec_read;
  assign stream_address = stream_summary ?
                          (8'd240 + {4'd0, stream_dir, stream_pc}) :
                          ((stream_dir ? 8'd120 : 8'd0) + {1'b0, stream_kind, 5'd0} +
                           {3'd0, stream_kind, 3'd0} + {3'd0, stream_pc, 2'd0} +
                           {5'd0, stream_pc} + {5'd0, stream_group});

  always_comb begin
    stream_found = 1'b0;
    stream_first = 3'd0;
    for (int c = 7; c >= 0; c--) begin
      if (stream_request[c]) begin
        stream_found = 1'b1;
        stream_first = 3'(c);
      end
    end
  end

  always_comb begin
    stream_push = 1'b0;
    stream_word = {RES_DONE, 3'd0, stream_pc, 20'd0, stream_dirs, 32'd0};
    case (stream)
      T_PUSH_LOW: begin
        stream_push = 1'b1;
        if (stream_summary) begin
          stream_word = stream_data;
        end else begin
          stream_word = {RES_RESULT, stream_dir, stream_kind, stream_pc, stream_group, 1'b0, 18'd0,
                         stream_data[31:0]};
        end
      end
      T_PUSH_HIGH: begin
        stream_push = 1'b1;
        stream_word = {RES_RESULT, stream_dir, stream_kind, stream_pc, stream_group, 1'b1, 18'd0,
                       stream_data[63:32]};
      end
      T_DONE: begin
        stream_push = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign out_push = (exec_push || stream_push) && !out_full;
  assign out_word = exec_push ? exec_word : stream_word;
  assign stream_pushed = stream_push && !exec_push && !out_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream <= T_IDLE;
      stream_ack <= 8'd0;
    end else begin
      stream_ack <= 8'd0;
      case (stream)
        T_IDLE: begin
          if (stream_found) begin
            stream_ack[stream_first] <= 1'b1;
            stream_pc <= stream_first;
            stream_dirs <= stream_directions[2 * stream_first +: 2];
            stream_dir <= !stream_directions[2 * stream_first];
            stream_kind <= 2'd0;
            stream_group <= 3'd0;
            stream_summary <= 1'b0;
            stream <= T_READ;
          end
        end

        T_READ: begin
          if (stream_read) begin
            stream <= T_WAIT;
          end
        end

        T_WAIT: begin
          if (tag_stream) begin
            stream_data <= tag_data;
            stream <= T_PUSH_LOW;
          end
        end

        T_PUSH_LOW: begin
          if (stream_pushed) begin
            if (!stream_summary) begin
              stream <= T_PUSH_HIGH;
            end else if (!stream_dir && stream_dirs[1]) begin
              stream_dir <= 1'b1;
              stream_kind <= 2'd0;
              stream_group <= 3'd0;
              stream_summary <= 1'b0;
              stream <= T_READ;
            end else begin
              stream <= T_DONE;
            end
          end
        end

        T_PUSH_HIGH: begin
          if (stream_pushed) begin
            stream <= T_READ;
            if (stream_kind != 2'd2) begin
              stream_kind <= stream_kind + 2'd1;
            end else if (stream_group != 3'd4) begin
              stream_kind <= 2'd0;
              stream_group <= stream_group + 3'd1;
            end else begin
              stream_summary <= 1'b1;
            end
          end
        end

        T_DONE: begin
          if (stream_pushed) begin
            stream <= T_IDLE;
          end
        end

        default: begin
          stream <= T_IDLE;
        end
      endcase
    end
  end

endmodule
