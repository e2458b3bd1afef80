module cfg_decoder
  import trn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_up,

  input  logic        rx_valid,
  input  logic [63:0] rx_data,
  output logic        rx_pop,
  output logic        tx_push,
  output logic [63:0] tx_data,
  input  logic [3:0]  tx_used,

  output logic [5:0]  max_active,
  output logic [7:0]  min_width,
  input  logic [15:0] fail_count,

  output logic        seq_request,
  output logic [31:0] seq_mask,
  output logic [1:0]  seq_directions,
  output logic        seq_retrain,
  output logic        restore_done,
  output logic [4:0]  restore_pc,
  input  logic [31:0] pc_busy,
  input  logic [31:0] pc_trained,
  input  logic [1:0][31:0] vref_valid,

  output logic [3:0]  cmd_valid,
  output logic [47:0] cmd_word,
  input  logic [3:0]  cmd_take,
  input  logic [3:0]  cmd_pending,

  input  logic        read_valid,
  input  logic [1:0]  read_partition,
  input  logic        read_high,
  input  logic        read_busy,
  input  logic [31:0] read_data,

  output logic        trained_read,
  output logic        trained_select,
  output logic [7:0]  trained_address,
  input  logic        trained_data_valid,
  input  logic [63:0] trained_data,
  output logic        map_read,
  output logic        map_select,
  output logic [7:0]  map_address,
  input  logic        map_data_valid,
  input  logic [31:0] map_data
);

  typedef enum logic [3:0] {
    S_HEADER,
    S_DATA,
    S_CHECK,
    S_CONFIG,
    S_MEMORY_READ,
    S_MEMORY_WAIT,
    S_BANK_COMMAND,
    S_BANK_WAIT,
    S_RESTORE,
    S_RESPOND_DATA,
    S_RESPOND_TRAILER
  } state_t;

  typedef enum logic [2:0] {
    R_FIND,
    R_PHASE,
    R_READ,
    R_WAIT,
    R_LOAD,
    R_APPLY
  } restore_state_t;

  state_t         state;
  restore_state_t restore_state;
  logic           drop;

  logic [63:0]    data;
  logic [3:0]     opcode;
  logic [7:0]     tag;
  logic [3:0]     select;
  logic [1:0]     partition;
  logic [3:0]     bank;
  logic [15:0]    address;
  logic [31:0]    mask;

  logic [1:0]     status;
  logic [63:0]    response;
  logic [3:0]     config_taken;
  logic [31:0]    read_low;

  logic [15:0]    dwell;
  logic [15:0]    settle;
  logic [7:0]     threshold;
  logic [4:0]     vref_steps;
  logic [5:0]     vref_start;
  logic [5:0]     vref_inc;
  logic [6:0]     start_code;
  logic [1:0]     pat_mode;
  logic [30:0]    pat_seed;
  logic [7:0]     pat_latency;

  logic [3:0]     register_index;
  logic           address_small;
  logic           upper_zero;
  logic           value_ok;
  logic           known_register;
  logic           writable;
  logic           parameter_register;
  logic           forwarded;
  logic [63:0]    register_value;
  logic           any_busy;
  logic           write_ok;

  logic [4:0]     restore_pc_q;
  logic [31:0]    restore_mask;
  logic [1:0]     phase;
  logic [2:0]     step;
  logic           upper_half;
  logic [63:0]    load_data;
  logic           restore_finished;
  logic           pending;
  logic [47:0]    load_word;
  logic [47:0]    apply_word;
  logic [5:0]     vref_code;
  logic [3:0]     offer;
  logic [47:0]    offer_word;
  logic           taken;
  logic           unmarked;

  // request fields
  assign mask = data[31:0];

  // a restore of a direction whose Vref valid bit is clear for a PC of the mask is refused
  assign unmarked = (data[32] && ((mask & ~vref_valid[0]) != 32'd0))
                 || (data[33] && ((mask & ~vref_valid[1]) != 32'd0));
  assign any_busy = (pc_busy != 32'd0);
  assign taken = (cmd_take != 4'd0);

  // address decode, ahead of the data word
  always_ff @(posedge clk) begin
    register_index <= address[3:0];
    address_small  <= (address[15:4] == 12'd0);
  end

  // range checks, which also find any other bit set
  assign upper_zero = (data[63:16] == 48'd0);

  always_comb begin
    value_ok           = 1'b0;
    known_register     = 1'b1;
    writable           = 1'b1;
    parameter_register = 1'b1;
    forwarded          = 1'b1;
    register_value     = '0;

    unique case (register_index)
      REG_ID[3:0]: begin
        register_value = ID_VALUE;
        writable       = 1'b0;
      end

      REG_STATUS[3:0]: begin
        register_value = {pc_trained, pc_busy};
        writable       = 1'b0;
      end

      REG_MAX_ACTIVE[3:0]: begin
        register_value     = 64'(max_active);
        value_ok           = upper_zero && (data[15:0] >= 16'd1) && (data[15:0] <= 16'd32);
        parameter_register = 1'b0;
        forwarded          = 1'b0;
      end

      REG_DWELL[3:0]: begin
        register_value = 64'(dwell);
        value_ok       = upper_zero && (data[15:0] >= 16'd32);
      end

      REG_SETTLE[3:0]: begin
        register_value = 64'(settle);
        value_ok       = upper_zero && (data[15:0] >= 16'd24);
      end

      REG_THRESHOLD[3:0]: begin
        register_value = 64'(threshold);
        value_ok       = upper_zero && (data[15:0] <= 16'd254);
      end

      REG_VREF_STEPS[3:0]: begin
        register_value = 64'(vref_steps);
        value_ok       = upper_zero && (data[15:0] >= 16'd1) && (data[15:0] <= 16'd25);
      end

      REG_VREF_START[3:0]: begin
        register_value = 64'(vref_start);
        value_ok       = upper_zero && (data[15:0] <= 16'd63);
      end

      REG_VREF_INC[3:0]: begin
        register_value = 64'(vref_inc);
        value_ok       = upper_zero && (data[15:0] <= 16'd63);
      end

      REG_START_CODE[3:0]: begin
        register_value = 64'(start_code);
        value_ok       = upper_zero && (data[15:0] <= 16'd127);
      end

      REG_PAT_MODE[3:0]: begin
        register_value = 64'(pat_mode);
        value_ok       = upper_zero && (data[15:0] <= 16'd2);
      end

      REG_PAT_SEED[3:0]: begin
        register_value = 64'(pat_seed);
        value_ok       = (data[63:31] == 33'd0) && (data[30:0] != 31'd0);
      end

      REG_PAT_LATENCY[3:0]: begin
        register_value = 64'(pat_latency);
        value_ok       = upper_zero && (data[15:0] >= 16'd2) && (data[15:0] <= 16'd255);
      end

      REG_MIN_WIDTH[3:0]: begin
        register_value = 64'(min_width);
        value_ok       = upper_zero && (data[15:0] >= 16'd1) && (data[15:0] <= 16'd128);
      end

      REG_FAIL_COUNT[3:0]: begin
        register_value = 64'(fail_count);
        writable       = 1'b0;
      end

      default: begin
        known_register = 1'b0;
        writable       = 1'b0;
      end
    endcase

    if (!address_small) begin
      known_register = 1'b0;
      writable       = 1'b0;
    end
  end

  assign write_ok = (state == S_CHECK) && (opcode == OP_REG_WR) && writable && value_ok
                 && !(parameter_register && any_busy);

  // registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      max_active  <= 6'd32;
      dwell       <= 16'd32;
      settle      <= 16'd24;
      threshold   <= 8'd0;
      vref_steps  <= 5'd25;
      vref_start  <= 6'd0;
      vref_inc    <= 6'd2;
      start_code  <= 7'd64;
      pat_mode    <= PAT_PRBS31;
      pat_seed    <= '1;
      pat_latency <= 8'd8;
      min_width   <= 8'd12;
    end else if (write_ok) begin
      unique case (register_index)
        REG_MAX_ACTIVE[3:0]:  max_active  <= data[5:0];
        REG_DWELL[3:0]:       dwell       <= data[15:0];
        REG_SETTLE[3:0]:      settle      <= data[15:0];
        REG_THRESHOLD[3:0]:   threshold   <= data[7:0];
        REG_VREF_STEPS[3:0]:  vref_steps  <= data[4:0];
        REG_VREF_START[3:0]:  vref_start  <= data[5:0];
        REG_VREF_INC[3:0]:    vref_inc    <= data[5:0];
        REG_START_CODE[3:0]:  start_code  <= data[6:0];
        REG_PAT_MODE[3:0]:    pat_mode    <= data[1:0];
        REG_PAT_SEED[3:0]:    pat_seed    <= data[30:0];
        REG_PAT_LATENCY[3:0]: pat_latency <= data[7:0];
        REG_MIN_WIDTH[3:0]:   min_width   <= data[7:0];
        default: begin
        end
      endcase
    end
  end

  // commands still on their way to the partitions, registered since they
  // are counted in the arbiters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= (cmd_pending != 4'd0);
    end
  end

  // sequencer strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_request  <= 1'b0;
      restore_done <= 1'b0;
    end else begin
      seq_request  <= (state == S_CHECK) && ((opcode == OP_TRAIN)
                   || ((opcode == OP_RETRAIN) && (mask != 32'd0) && (data[33:32] != 2'd0)));
      restore_done <= (state == S_RESTORE) && (restore_state == R_PHASE) && (phase == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_CHECK) begin
      seq_mask       <= (opcode == OP_TRAIN) ? 32'hFFFF_FFFF : mask;
      seq_directions <= (opcode == OP_TRAIN) ? 2'b11 : data[33:32];
      seq_retrain    <= (opcode == OP_RETRAIN);
    end

    if (restore_state == R_PHASE) begin
      restore_pc <= restore_pc_q;
    end
  end

  // request sequence
  assign rx_pop = rx_valid && (state == S_HEADER || state == S_DATA);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= S_HEADER;
      drop         <= 1'b0;
      status       <= ST_OK[1:0];
      response     <= '0;
      config_taken <= '0;
    end else begin
      // a link reset leaves the request under way without a response
      if (!link_up) begin
        drop <= 1'b1;
      end else if (state == S_HEADER && rx_valid) begin
        drop <= 1'b0;
      end

      unique case (state)
        S_HEADER: begin
          if (rx_valid) begin
            state <= S_DATA;
          end
        end

        S_DATA: begin
          if (!link_up) begin
            state <= S_HEADER;
          end else if (rx_valid) begin
            state <= S_CHECK;
          end
        end

        S_CHECK: begin
          status       <= ST_OK[1:0];
          response     <= '0;
          config_taken <= '0;
          state        <= S_RESPOND_DATA;

          unique case (opcode)
            OP_REG_WR: begin
              if (!writable || !value_ok) begin
                status <= ST_BAD[1:0];
              end else if (parameter_register && any_busy) begin
                status <= ST_BUSY[1:0];
              end else if (forwarded) begin
                state <= S_CONFIG;
              end
            end

            OP_REG_RD: begin
              if (known_register) begin
                response <= register_value;
              end else begin
                status <= ST_BAD[1:0];
              end
            end

            OP_MEM_RD: begin
              if (address[15:8] != 8'd0 || select > MEM_PARTITION) begin
                status <= ST_BAD[1:0];
              end else if (select != MEM_PARTITION) begin
                state <= S_MEMORY_READ;
              end else if (bank > 4'd9) begin
                status <= ST_BAD[1:0];
              end else if (!bank[3] && pc_busy[{partition, bank[2:0]}]) begin
                status <= ST_BUSY[1:0];
              end else begin
                state <= S_BANK_COMMAND;
              end
            end

            OP_TRAIN: begin
            end

            OP_RETRAIN: begin
              if (mask == 32'd0 || data[33:32] == 2'd0) begin
                status <= ST_BAD[1:0];
              end
            end

            OP_RESTORE: begin
              if (mask == 32'd0 || data[34:32] == 3'd0) begin
                status <= ST_BAD[1:0];
              end else if ((mask & pc_busy) != 32'd0) begin
                status <= ST_BUSY[1:0];
              end else if (unmarked) begin
                status <= ST_BAD[1:0];
              end else begin
                state <= S_RESTORE;
              end
            end

            OP_STATUS: begin
              response <= {pc_trained, pc_busy};
            end

            default: begin
              status <= ST_BAD[1:0];
            end
          endcase
        end

        S_CONFIG: begin
          config_taken <= config_taken | cmd_take;

          if ((config_taken | cmd_take) == 4'hF) begin
            state <= S_RESPOND_DATA;
          end
        end

        S_MEMORY_READ: begin
          state <= S_MEMORY_WAIT;
        end

        S_MEMORY_WAIT: begin
          if (trained_data_valid) begin
            response <= trained_data;
            state    <= S_RESPOND_DATA;
          end else if (map_data_valid) begin
            response <= 64'(map_data);
            state    <= S_RESPOND_DATA;
          end
        end

        S_BANK_COMMAND: begin
          if (taken) begin
            state <= S_BANK_WAIT;
          end
        end

        S_BANK_WAIT: begin
          if (read_valid && read_partition == partition) begin
            if (read_busy) begin
              status <= ST_BUSY[1:0];
              state  <= S_RESPOND_DATA;
            end else if (read_high) begin
              response <= {read_data, read_low};
              state    <= S_RESPOND_DATA;
            end
          end
        end

        // the answer waits until the last load has left the top for its partition
        S_RESTORE: begin
          if (restore_finished && !pending) begin
            state <= S_RESPOND_DATA;
          end
        end

        S_RESPOND_DATA: begin
          if (drop || !link_up) begin
            state <= S_HEADER;
          end else if (tx_used != 4'd8) begin
            state <= S_RESPOND_TRAILER;
          end
        end

        S_RESPOND_TRAILER: begin
          if (drop || !link_up) begin
            state <= S_HEADER;
          end else if (tx_used != 4'd8) begin
            state <= S_HEADER;
          end
        end

        default: begin
          state <= S_HEADER;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_HEADER && rx_valid) begin
      opcode    <= rx_data[63:60];
      tag       <= rx_data[59:52];
      select    <= rx_data[51:48];
      partition <= rx_data[41:40];
      bank      <= rx_data[39:36];
      address   <= rx_data[15:0];
    end

    if (state == S_DATA && rx_valid) begin
      data <= rx_data;
    end

    if (state == S_BANK_WAIT && read_valid && (read_partition == partition) && !read_high) begin
      read_low <= read_data;
    end
  end

  assign tx_push = link_up && !drop && (tx_used != 4'd8) && (state == S_RESPOND_DATA || state == S_RESPOND_TRAILER);
  assign tx_data = (state == S_RESPOND_DATA) ? response : {opcode, tag, 2'b0, status, 48'b0};

  // restore loads, one PC at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restore_state <= R_FIND;
      restore_pc_q  <= '0;
      restore_mask  <= '0;
      phase         <= '0;
      step          <= '0;
      upper_half    <= 1'b0;
    end else if (state != S_RESTORE) begin
      restore_state <= R_FIND;
      restore_pc_q  <= '0;
      restore_mask  <= mask;
    end else begin
      unique case (restore_state)
        R_FIND: begin
          if (restore_mask[0]) begin
            phase         <= '0;
            restore_state <= R_PHASE;
          end else begin
            restore_pc_q <= restore_pc_q + 5'd1;
            restore_mask <= restore_mask >> 1;
          end
        end

        R_PHASE: begin
          step       <= '0;
          upper_half <= 1'b0;

          if (phase == 2'd3) begin
            restore_pc_q  <= restore_pc_q + 5'd1;
            restore_mask  <= restore_mask >> 1;
            restore_state <= R_FIND;
          end else if (!data[32 + 32'(phase)]) begin
            phase <= phase + 2'd1;
          end else begin
            restore_state <= R_READ;
          end
        end

        R_READ: begin
          restore_state <= R_WAIT;
        end

        R_WAIT: begin
          if (trained_data_valid || map_data_valid) begin
            restore_state <= R_LOAD;
          end
        end

        R_LOAD: begin
          if (taken) begin
            if (!phase[1] && step != 3'd5 && !upper_half) begin
              upper_half <= 1'b1;
            end else begin
              upper_half <= 1'b0;
              step       <= step + 3'd1;

              if ((phase[1] && step == 3'd3) || (!phase[1] && step == 3'd5)) begin
                restore_state <= R_APPLY;
              end else begin
                restore_state <= R_READ;
              end
            end
          end
        end

        R_APPLY: begin
          if (taken) begin
            phase         <= phase + 2'd1;
            restore_state <= R_PHASE;
          end
        end

        default: begin
          restore_state <= R_FIND;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (restore_state == R_WAIT && trained_data_valid) begin
      load_data <= trained_data;
    end else if (restore_state == R_WAIT && map_data_valid) begin
      load_data <= 64'(map_data);
    end
  end

  assign restore_finished = (restore_state == R_FIND) && (restore_mask == 32'd0);

  assign vref_code = load_data[8 * restore_pc_q[2:0] +: 6];

  always_comb begin
    if (phase[1]) begin
      load_word = {CMD_LOAD_RPR, 1'b0, restore_pc_q[2:0], 2'b0, step[1:0], 31'b0, load_data[31], load_data[29:26]};
    end else if (step == 3'd5) begin
      load_word = {CMD_LOAD_VREF, 1'b0, restore_pc_q[2:0], phase[0], 33'b0, vref_code};
    end else begin
      load_word = {CMD_LOAD_CODE, 1'b0, restore_pc_q[2:0], phase[0], step[2:0], upper_half, 3'b0,
                   upper_half ? load_data[63:32] : load_data[31:0]};
    end
  end

  assign apply_word = {CMD_APPLY, 1'b0, restore_pc_q[2:0], phase[0], 36'b0, phase[1] ? 3'b100 : 3'b011};

  // memory reads, sent from registers because the memories' ports are far off
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trained_read <= 1'b0;
      map_read     <= 1'b0;
    end else begin
      trained_read <= (state == S_MEMORY_READ && !select[1])
                   || (state == S_RESTORE && restore_state == R_READ && !phase[1]);
      map_read     <= (state == S_MEMORY_READ && select[1])
                   || (state == S_RESTORE && restore_state == R_READ && phase[1]);
    end
  end

  always_ff @(posedge clk) begin
    trained_select  <= (state == S_RESTORE) ? phase[0] : select[0];
    trained_address <= (state != S_RESTORE) ? address[7:0]
                     : (step == 3'd5) ? 8'd160 + 8'(restore_pc_q[4:3])
                     : 8'(restore_pc_q) * 8'd5 + 8'(step);
    map_select      <= (state == S_RESTORE) ? 1'b0 : select[0];
    map_address     <= (state != S_RESTORE) ? address[7:0] : {1'b0, restore_pc_q, step[1:0]};
  end

  // partition commands, offered from a register a cycle after the state
  always_comb begin
    offer      = '0;
    offer_word = '0;

    unique case (state)
      S_CONFIG: begin
        offer    = ~(config_taken | cmd_take);
        offer_word = {CMD_CFG, address[11:0], data[31:0]};
      end

      S_BANK_COMMAND: begin
        offer    = (cmd_take == 4'd0) ? (4'd1 << partition) : 4'd0;
        offer_word = {CMD_MEM_RD, 4'b0, bank, 28'b0, address[7:0]};
      end

      S_RESTORE: begin
        if (restore_state == R_LOAD && cmd_take == 4'd0) begin
          offer    = 4'd1 << restore_pc_q[4:3];
          offer_word = load_word;
        end else if (restore_state == R_LOAD) begin
          offer_word = load_word;
        end else if (restore_state == R_APPLY && cmd_take == 4'd0) begin
          offer    = 4'd1 << restore_pc_q[4:3];
          offer_word = apply_word;
        end else if (restore_state == R_APPLY) begin
          offer_word = apply_word;
        end
      end

      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= '0;
    end else begin
      cmd_valid <= offer;
    end
  end

  always_ff @(posedge clk) begin
    cmd_word <= offer_word;
  end

endmodule
