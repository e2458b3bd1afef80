module repair_mapper
  import trn_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [7:0]           min_width,

  input  logic                 lane_valid,
  input  logic [1:0]           lane_partition,
  input  logic                 lane_direction,
  input  logic                 lane_right,
  input  logic [3:0]           lane_quad,
  input  logic [31:0]          lane_fields,
  input  logic                 done_valid,
  input  logic [1:0]           done_partition,
  input  logic [2:0]           done_pc,
  input  logic [1:0]           done_directions,
  output logic [3:0]           release_store,

  input  logic [1:0][31:0]     vref_valid,

  output logic                 complete,
  output logic [4:0]           complete_pc,
  output logic                 extra_read,
  output logic [4:0]           extra_read_pc,
  output logic [15:0]          fail_count,

  output logic [3:0]           cmd_valid,
  output logic [47:0]          cmd_word,
  input  logic [3:0]           cmd_take,

  input  logic                 mask_read,
  input  logic [6:0]           mask_address,
  input  logic                 mask_direction,
  output logic                 mask_data_valid,
  output logic [9:0]           mask_data,

  input  logic                 dec_read,
  input  logic                 dec_select,
  input  logic [7:0]           dec_address,
  output logic                 dec_data_valid,
  output logic [31:0]          dec_data,

  output logic [1:0]           ram_enable,
  output logic [1:0]           ram_write,
  output logic [1:0][7:0]      ram_address,
  output logic [1:0][31:0]     ram_write_data,
  input  logic [1:0][31:0]     ram_read_data
);

  typedef enum logic [2:0] {
    B_IDLE,
    B_FETCH,
    B_MERGE,
    B_REPAIR,
    B_NARROW,
    B_BYTES,
    B_DRAIN
  } back_state_t;

  typedef enum logic [1:0] {
    OP_REPAIR,
    OP_NARROW,
    OP_BYTE
  } op_t;

  typedef enum logic [2:0] {
    P_IDLE,
    P_READ,
    P_WAIT,
    P_LOAD,
    P_APPLY
  } send_state_t;

  logic                   m1_done;
  logic [1:0]             m1_done_partition;
  logic [2:0]             m1_done_pc;
  logic [1:0]             m1_done_directions;

  logic [3:0][1:0][39:0]  narrow;
  logic [3:0][1:0][39:0][7:0] span;
  logic [7:0]             narrow_limit;

  logic [3:0]             waiting;
  logic [3:0][2:0]        waiting_pc;
  logic [3:0][1:0]        waiting_directions;

  back_state_t            back_state;
  logic [1:0]             part;
  logic [4:0]             pc;
  logic [1:0]             directions;
  logic [1:0]             item;
  logic [1:0]             drain;
  logic [39:0]            work;
  logic [1:0][39:0]       mask;
  logic [1:0]             stored_valid;
  logic [3:0]             byte_repaired;
  logic [3:0]             byte_unrepairable;
  logic [3:0][3:0]        byte_lane;
  logic [1:0]             next_part;

  logic [9:0]             byte_narrow;
  logic [8:0]             data_narrow;
  logic                   single;
  logic                   repaired;
  logic                   unrepairable;
  logic [3:0]             replaced;
  logic [9:0]             byte_work;
  logic [9:0]             first_hot;
  logic [3:0]             first_in_byte;

  logic                   op_valid;
  op_t                    op_kind;
  logic [1:0]             op_byte;
  logic [39:0]            op_lane;
  logic [3:0]             op_lane_in_byte;
  logic [1:0][9:0]        op_mask;
  logic                   op_repaired;
  logic                   op_unrepairable;
  logic [3:0]             op_replaced;

  logic [3:0][1:0][7:0]   lane_span;
  logic                   sel_valid;
  op_t                    sel_kind;
  logic [1:0]             sel_byte;
  logic [3:0]             sel_lane_in_byte;
  logic [1:0][9:0]        sel_mask;
  logic                   sel_repaired;
  logic                   sel_unrepairable;
  logic [3:0]             sel_replaced;
  logic [3:0][1:0][7:0]   sel_span;
  logic [1:0][7:0]        run_span;
  logic                   out_valid;
  op_t                    out_kind;
  logic [1:0]             out_byte;
  logic [3:0]             out_lane_in_byte;
  logic [1:0][9:0]        out_mask;
  logic                   out_repaired;
  logic                   out_unrepairable;
  logic [3:0]             out_replaced;
  logic [7:0]             out_read_width;
  logic [7:0]             out_write_width;
  logic [1:0]             log_kind;

  logic                   map_write;
  logic                   log_write;
  logic [25:0]            map_word;
  logic [28:0]            log_word;

  send_state_t            send_state;
  logic [31:0]            repair_pending;
  logic [4:0]             send_pc;
  logic [1:0]             send_byte;
  logic                   send_enable;
  logic [3:0]             send_lane;
  logic                   send_issue;
  logic                   send_taken;
  logic                   word_apply;
  logic [2:0]             word_pc;
  logic [1:0]             word_byte;
  logic                   word_enable;
  logic [3:0]             word_lane;
  logic [25:0]            map_data_q;
  logic [28:0]            log_data_q;
  logic                   send_d1;
  logic                   send_d2;
  logic                   send_d3;
  logic                   fetch_issue;
  logic                   fetch_d1;
  logic                   fetch_d2;
  logic [1:0]             fetch_byte_d1;
  logic [1:0]             fetch_byte_d2;

  logic                   mask_pending;
  logic [6:0]             mask_address_q;
  logic                   mask_direction_q;
  logic                   mask_issue;
  logic                   mask_d1;
  logic                   mask_d2;
  logic                   mask_d3;
  logic [9:0]             mask_data_q;

  logic                   dec_pending;
  logic                   dec_select_q;
  logic [7:0]             dec_address_q;
  logic [1:0]             dec_issue;
  logic [1:0]             dec_d1;
  logic [1:0]             dec_d2;
  logic [1:0]             dec_d3;
  logic [31:0]            dec_data_q;

  function automatic logic [3:0] lowest_lane(input logic [9:0] bits);
    lowest_lane = '0;
    for (int i = 9; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_lane = 4'(i);
      end
    end
  endfunction

  function automatic logic [4:0] lowest_pc(input logic [31:0] bits);
    lowest_pc = '0;
    for (int i = 31; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_pc = 5'(i);
      end
    end
  endfunction

  // done words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_done <= 1'b0;
    end else begin
      m1_done <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (done_valid) begin
      m1_done_partition  <= done_partition;
      m1_done_pc         <= done_pc;
      m1_done_directions <= done_directions;
    end
  end

  // min_width changes only while every PC is idle
  always_ff @(posedge clk) begin
    narrow_limit <= min_width - 8'd1;
  end

  for (genvar p = 0; p < 4; p++) begin : g_store
    width_store u_store (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .narrow_limit (narrow_limit),
      .left_valid  (lane_valid && !lane_right && (lane_partition == 2'(p))),
      .right_valid (lane_valid && lane_right && (lane_partition == 2'(p))),
      .direction   (lane_direction),
      .quad        (lane_quad),
      .fields      (lane_fields),
      .clear       (release_store[p]),
      .narrow      (narrow[p]),
      .span        (span[p])
    );
  end

  // byte judgement over both directions
  assign byte_narrow = mask[0][9:0] | mask[1][9:0];
  assign data_narrow = byte_narrow[8:0];
  assign single = (data_narrow != 9'd0) && ((data_narrow & (data_narrow - 9'd1)) == 9'd0);
  assign repaired = single && !byte_narrow[9];
  assign unrepairable = (data_narrow != 9'd0) && !repaired;

  always_comb begin
    replaced = '0;
    for (int j = 8; j >= 0; j--) begin
      if (data_narrow[j]) begin
        replaced = 4'(j);
      end
    end
  end

  // the work copy and the masks turn by a byte, and the byte at hand is always their low ten bits
  assign byte_work = work[9:0];
  assign first_in_byte = lowest_lane(byte_work);
  assign first_hot = byte_work & ~(byte_work - 10'd1);

  always_comb begin
    next_part = '0;
    for (int p = 3; p >= 0; p--) begin
      if (waiting[p]) begin
        next_part = 2'(p);
      end
    end
  end

  // run sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_state     <= B_IDLE;
      work           <= '0;
      waiting        <= '0;
      release_store  <= '0;
      repair_pending <= '0;
      op_valid       <= 1'b0;
      item           <= '0;
      drain          <= '0;
      extra_read     <= 1'b0;
    end else begin
      release_store <= '0;
      op_valid      <= 1'b0;
      extra_read    <= 1'b0;

      if (m1_done) begin
        waiting[m1_done_partition] <= 1'b1;
      end

      if (complete) begin
        repair_pending[send_pc] <= 1'b0;
      end

      unique case (back_state)
        B_IDLE: begin
          if (waiting != 4'd0) begin
            work               <= narrow[next_part][0] | narrow[next_part][1];
            waiting[next_part] <= 1'b0;
            back_state         <= (waiting_directions[next_part] == 2'b11) ? B_REPAIR : B_FETCH;
            item               <= '0;
          end
        end

        // a direction not in the run keeps the masks of its last run, read from the map
        B_FETCH: begin
          item <= item + 2'd1;

          if (item == 2'd3) begin
            back_state <= B_MERGE;
          end
        end

        // the last word lands as this state ends
        B_MERGE: begin
          if (!fetch_d1) begin
            back_state <= B_REPAIR;
          end
        end

        B_REPAIR: begin
          op_valid <= 1'b1;
          item     <= item + 2'd1;

          if (item == 2'd3) begin
            back_state <= B_NARROW;
          end
        end

        B_NARROW: begin
          if (byte_work != 10'd0) begin
            op_valid  <= 1'b1;
            work[9:0] <= byte_work & ~first_hot;
          end else begin
            item <= item + 2'd1;
            work <= {work[9:0], work[39:10]};

            if (item == 2'd3) begin
              back_state <= B_BYTES;
            end
          end
        end

        B_BYTES: begin
          op_valid <= byte_repaired[item] || byte_unrepairable[item];
          item     <= item + 2'd1;
          drain    <= '0;

          if (item == 2'd3) begin
            back_state <= B_DRAIN;
          end
        end

        // the last entry is three stages behind
        B_DRAIN: begin
          drain <= drain + 2'd1;

          if (drain == 2'd2) begin
            release_store[part] <= 1'b1;
            repair_pending[pc]  <= 1'b1;
            extra_read          <= (directions == 2'b11) && (byte_unrepairable != 4'd0);
            back_state          <= B_IDLE;
          end
        end

        default: begin
          back_state <= B_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (back_state == B_IDLE && waiting != 4'd0) begin
      part       <= next_part;
      pc         <= {next_part, waiting_pc[next_part]};
      directions <= waiting_directions[next_part];
      mask       <= narrow[next_part];
    end else if (back_state == B_REPAIR) begin
      mask[0] <= {mask[0][9:0], mask[0][39:10]};
      mask[1] <= {mask[1][9:0], mask[1][39:10]};
    end else if (fetch_d2) begin
      for (int b = 0; b < 4; b++) begin
        if (fetch_byte_d2 == 2'(b)) begin
          if (!directions[0]) begin
            mask[0][10 * b +: 10] <= ram_read_data[0][25:16] & {10{stored_valid[0]}};
          end

          if (!directions[1]) begin
            mask[1][10 * b +: 10] <= ram_read_data[0][15:6] & {10{stored_valid[1]}};
          end
        end
      end
    end

    // stored lanes count only where the direction's Vref valid bit is set. The bit of a direction
    // that is not in the run holds still while the PC is busy.
    if (back_state == B_FETCH) begin
      stored_valid <= {vref_valid[1][pc], vref_valid[0][pc]};
    end

    if (back_state == B_REPAIR) begin
      byte_repaired[item]     <= repaired;
      byte_unrepairable[item] <= unrepairable;
      byte_lane[item]         <= replaced;
    end

    if (m1_done) begin
      waiting_pc[m1_done_partition]         <= m1_done_pc;
      waiting_directions[m1_done_partition] <= m1_done_directions;
    end
  end

  always_ff @(posedge clk) begin
    unique case (back_state)
      B_REPAIR: begin
        op_kind         <= OP_REPAIR;
        op_byte         <= item;
        op_lane         <= 40'h200 << (10 * item);
        op_mask         <= {mask[1][9:0], mask[0][9:0]};
        op_repaired     <= repaired;
        op_unrepairable <= unrepairable;
        op_replaced     <= replaced;
      end

      B_NARROW: begin
        op_kind         <= OP_NARROW;
        op_byte         <= item;
        op_lane         <= 40'(first_hot) << (10 * item);
        op_lane_in_byte <= first_in_byte;
      end

      B_BYTES: begin
        op_kind         <= OP_BYTE;
        op_byte         <= item;
        op_lane         <= 40'h200 << (10 * item);
        op_repaired     <= byte_repaired[item];
        op_unrepairable <= byte_unrepairable[item];
        op_replaced     <= byte_lane[item];
      end

      default: begin
      end
    endcase
  end

  // lane widths
  always_comb begin
    lane_span = '0;
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 40; i++) begin
        if (op_lane[i]) begin
          lane_span[p][0] = lane_span[p][0] | span[p][0][i];
          lane_span[p][1] = lane_span[p][1] | span[p][1][i];
        end
      end
    end
  end

  assign run_span = sel_span[part];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      sel_valid <= op_valid;
      out_valid <= sel_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      sel_kind         <= op_kind;
      sel_byte         <= op_byte;
      sel_lane_in_byte <= op_lane_in_byte;
      sel_mask         <= op_mask;
      sel_repaired     <= op_repaired;
      sel_unrepairable <= op_unrepairable;
      sel_replaced     <= op_replaced;
      sel_span         <= lane_span;
    end

    if (sel_valid) begin
      out_kind         <= sel_kind;
      out_byte         <= sel_byte;
      out_lane_in_byte <= sel_lane_in_byte;
      out_mask         <= sel_mask;
      out_repaired     <= sel_repaired;
      out_unrepairable <= sel_unrepairable;
      out_replaced     <= sel_replaced;
      out_read_width   <= (directions[0] && run_span[0][7]) ? {1'b0, run_span[0][6:0]} + 8'd1 : 8'd0;
      out_write_width  <= (directions[1] && run_span[1][7]) ? {1'b0, run_span[1][6:0]} + 8'd1 : 8'd0;
    end
  end

  // memory words
  assign log_kind = out_repaired ? LOG_REPAIRED[1:0] : LOG_UNREPAIRABLE[1:0];
  assign map_write = out_valid && (out_kind == OP_REPAIR);
  assign log_write = out_valid && (out_kind != OP_REPAIR);
  assign map_word = {out_repaired, out_unrepairable, out_repaired ? out_replaced : 4'd0, out_mask[0], out_mask[1]};
  assign log_word = (out_kind == OP_NARROW)
                  ? {LOG_NARROW[1:0], pc, out_byte, out_lane_in_byte, out_read_width, out_write_width}
                  : {log_kind, pc, out_byte, out_repaired ? out_replaced : 4'd0, out_read_width, out_write_width};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_count <= '0;
    end else if (log_write) begin
      fail_count <= fail_count + 16'd1;
    end
  end

  // repair loads, read back from the map
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_state <= P_IDLE;
      send_pc    <= '0;
      send_byte  <= '0;
    end else begin
      unique case (send_state)
        P_IDLE: begin
          if (repair_pending != 32'd0) begin
            send_pc    <= lowest_pc(repair_pending);
            send_byte  <= '0;
            send_state <= P_READ;
          end
        end

        P_READ: begin
          if (send_issue) begin
            send_state <= P_WAIT;
          end
        end

        P_WAIT: begin
          if (send_d3) begin
            send_state <= P_LOAD;
          end
        end

        P_LOAD: begin
          if (send_taken) begin
            send_byte  <= send_byte + 2'd1;
            send_state <= (send_byte == 2'd3) ? P_APPLY : P_READ;
          end
        end

        P_APPLY: begin
          if (send_taken) begin
            send_state <= P_IDLE;
          end
        end

        default: begin
          send_state <= P_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (send_d2) begin
      send_enable <= ram_read_data[0][31];
      send_lane   <= ram_read_data[0][29:26];
    end
  end

  assign send_taken = (cmd_take != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= '0;
    end else begin
      cmd_valid <= ((send_state == P_LOAD || send_state == P_APPLY) && !send_taken) ? (4'd1 << send_pc[4:3]) : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    word_apply  <= (send_state == P_APPLY);
    word_pc     <= send_pc[2:0];
    word_byte   <= send_byte;
    word_enable <= send_enable;
    word_lane   <= send_lane;
  end

  assign cmd_word = word_apply
                  ? {CMD_APPLY, 1'b0, word_pc, 37'b0, 3'b100}
                  : {CMD_LOAD_RPR, 1'b0, word_pc, 2'b0, word_byte, 31'b0, word_enable, word_lane};
  assign complete = (send_state == P_APPLY) && send_taken;
  assign complete_pc = send_pc;
  assign extra_read_pc = pc;

  // memory port priority
  // a run's map writes end before the next run fetches, so a fetch never waits
  assign fetch_issue = (back_state == B_FETCH);
  assign send_issue = (send_state == P_READ) && !map_write && !fetch_issue;
  assign mask_issue = mask_pending && !map_write && !fetch_issue && (send_state != P_READ);
  assign dec_issue[0] = dec_pending && !dec_select_q && !map_write && !fetch_issue && (send_state != P_READ)
                     && !mask_pending;
  assign dec_issue[1] = dec_pending && dec_select_q && !log_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_pending <= 1'b0;
    end else if (dec_read) begin
      dec_pending <= 1'b1;
    end else if (dec_issue != 2'd0) begin
      dec_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_read) begin
      dec_select_q  <= dec_select;
      dec_address_q <= dec_address;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_pending <= 1'b0;
    end else if (mask_read) begin
      mask_pending <= 1'b1;
    end else if (mask_issue) begin
      mask_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mask_read) begin
      mask_address_q   <= mask_address;
      mask_direction_q <= mask_direction;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= '0;
      ram_write  <= '0;
      dec_d1     <= '0;
      dec_d2     <= '0;
      dec_d3     <= '0;
      send_d1    <= 1'b0;
      send_d2    <= 1'b0;
      send_d3    <= 1'b0;
      fetch_d1   <= 1'b0;
      fetch_d2   <= 1'b0;
      mask_d1    <= 1'b0;
      mask_d2    <= 1'b0;
      mask_d3    <= 1'b0;
    end else begin
      ram_enable[0] <= map_write || fetch_issue || send_issue || mask_issue || dec_issue[0];
      ram_enable[1] <= log_write || dec_issue[1];
      ram_write[0]  <= map_write;
      ram_write[1]  <= log_write;
      dec_d1        <= dec_issue;
      dec_d2        <= dec_d1;
      dec_d3        <= dec_d2;
      send_d1       <= send_issue;
      send_d2       <= send_d1;
      send_d3       <= send_d2;
      fetch_d1      <= fetch_issue;
      fetch_d2      <= fetch_d1;
      mask_d1       <= mask_issue;
      mask_d2       <= mask_d1;
      mask_d3       <= mask_d2;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_issue) begin
      fetch_byte_d1 <= item;
    end

    if (fetch_d1) begin
      fetch_byte_d2 <= fetch_byte_d1;
    end
  end

  always_ff @(posedge clk) begin
    if (map_write) begin
      ram_address[0] <= {1'b0, pc, out_byte};
      map_data_q     <= map_word;
    end else if (fetch_issue) begin
      ram_address[0] <= {1'b0, pc, item};
    end else if (send_issue) begin
      ram_address[0] <= {1'b0, send_pc, send_byte};
    end else if (mask_issue) begin
      ram_address[0] <= {1'b0, mask_address_q};
    end else if (dec_issue[0]) begin
      ram_address[0] <= dec_address_q;
    end

    if (log_write) begin
      ram_address[1] <= fail_count[7:0];
      log_data_q     <= log_word;
    end else if (dec_issue[1]) begin
      ram_address[1] <= dec_address_q;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_d2[1]) begin
      dec_data_q <= ram_read_data[1];
    end else if (dec_d2[0]) begin
      dec_data_q <= ram_read_data[0];
    end
  end

  assign dec_data_valid = |dec_d3;
  assign dec_data = dec_data_q;

  // the other direction's narrow lanes, for a MASK command
  always_ff @(posedge clk) begin
    if (mask_d2) begin
      mask_data_q <= mask_direction_q ? ram_read_data[0][15:6] : ram_read_data[0][25:16];
    end
  end

  assign mask_data_valid = mask_d3;
  assign mask_data = mask_data_q;

  // bits that no word sets stay out of the write registers
  assign ram_write_data[0] = {map_data_q, 6'b0};
  assign ram_write_data[1] = {2'b0, log_data_q[28:16], 1'b0, log_data_q[15:0]};

endmodule
