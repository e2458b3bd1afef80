module train_seq
  import trn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic [31:0] request_mask,
  input  logic [1:0]  request_directions,
  input  logic        request_retrain,
  input  logic [5:0]  max_active,

  input  logic        restore_done,
  input  logic [4:0]  restore_pc,
  input  logic        complete,
  input  logic [4:0]  complete_pc,
  input  logic        extra_read,
  input  logic [4:0]  extra_read_pc,
  input  logic [3:0]  link_pending,
  input  logic [1:0][31:0] vref_valid,

  output logic [31:0] pc_busy,
  output logic [31:0] pc_trained,

  output logic        grant_valid,
  output logic [4:0]  grant_pc,
  output logic [1:0]  grant_directions,

  output logic        mask_read,
  output logic [6:0]  mask_address,
  output logic        mask_direction,
  input  logic        mask_data_valid,
  input  logic [9:0]  mask_data,

  output logic [3:0]  cmd_valid,
  output logic [47:0] cmd_word,
  input  logic [3:0]  cmd_take
);

  typedef enum logic [2:0] {
    PICK,
    GRANT,
    READ,
    WAIT,
    MASK,
    OFFER
  } state_t;

  state_t      state;
  logic [31:0] pending_read;
  logic [31:0] pending_write;
  logic [31:0] from_trained;
  logic [31:0] training;
  logic [31:0] trained;
  logic [5:0]  active;
  logic [31:0] after_last_mask;
  logic [4:0]  chosen;
  logic [1:0]  run_directions;
  logic        run_from_trained;
  logic        other_valid;
  logic [1:0]  byte_index;
  logic [39:0] mask;
  logic        taken;

  logic [31:0] eligible;
  logic [31:0] eligible_q;
  logic [31:0] after_last;
  logic [31:0] granted;
  logic [31:0] completed;
  logic [3:0]  link_pending_q;
  logic [31:0] finishing;
  logic [31:0] can_end;
  logic        run_end;
  logic [31:0] ended;
  logic        run_end_q;
  logic [31:0] ended_q;
  logic [31:0] restored;
  logic [31:0] read_set;
  logic [31:0] write_set;
  logic [31:0] extra_set;
  logic [31:0] extra_fresh;
  logic [31:0] request_clear;
  logic [31:0] request_retrain_set;
  logic        grant;
  logic [4:0]  next_pc;

  function automatic logic [4:0] lowest(input logic [31:0] bits);
    lowest = '0;
    for (int i = 31; i >= 0; i--) begin
      if (bits[i]) begin
        lowest = 5'(i);
      end
    end
  endfunction

  // round-robin from the PC after the last one granted; the eligible PCs come from a register, which
  // an offer of at least two cycles keeps from naming the PC just granted
  assign eligible = (pending_read | pending_write) & ~training;
  assign after_last = eligible_q & after_last_mask;
  assign next_pc = (after_last != 32'd0) ? lowest(after_last) : lowest(eligible_q);

  assign grant = (state == GRANT);
  assign taken = (cmd_take != 4'd0);
  assign granted = grant ? (32'd1 << chosen) : 32'd0;
  assign completed = complete ? (32'd1 << complete_pc) : 32'd0;

  // a run ends once its repair has left the top: its completion waits while
  // the partition's command link still holds words, and one ends a cycle,
  // from a register
  for (genvar p = 0; p < 4; p++) begin : g_end
    assign can_end[8 * p +: 8] = finishing[8 * p +: 8] & {8{!link_pending_q[p]}};
  end

  assign run_end = (can_end != 32'd0);
  assign ended = run_end ? (32'd1 << lowest(can_end)) : 32'd0;
  assign restored = restore_done ? (32'd1 << restore_pc) : 32'd0;
  assign read_set = (request && request_directions[0]) ? request_mask : 32'd0;
  assign write_set = (request && request_directions[1]) ? request_mask : 32'd0;
  assign request_clear = request ? request_mask : 32'd0;
  assign request_retrain_set = (request && request_retrain) ? request_mask : 32'd0;

  // extra read run after a run of both directions left a byte unrepairable. Its bit is set before
  // the run ends, which no port can tell, because the PC is busy until then.
  assign extra_set = extra_read ? (32'd1 << extra_read_pc) : 32'd0;
  assign extra_fresh = extra_set & ~pending_read & ~pending_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state            <= PICK;
      pending_read     <= '0;
      pending_write    <= '0;
      from_trained     <= '0;
      training         <= '0;
      finishing        <= '0;
      link_pending_q   <= '0;
      run_end_q        <= 1'b0;
      ended_q          <= '0;
      trained          <= '0;
      active           <= '0;
      after_last_mask  <= '0;
      chosen           <= '0;
      run_directions   <= '0;
      run_from_trained <= 1'b0;
      byte_index       <= '0;
      eligible_q       <= '0;
    end else begin
      eligible_q <= eligible;

      // a request that meets a grant of its PC is kept for a later run
      pending_read  <= (pending_read & ~granted) | read_set | extra_set;
      pending_write <= (pending_write & ~granted) | write_set;
      from_trained  <= ((from_trained | extra_fresh) & ~request_clear) | request_retrain_set;

      link_pending_q <= link_pending;
      finishing      <= (finishing | completed) & ~ended;
      run_end_q      <= run_end;
      ended_q        <= ended;

      training <= (training | granted) & ~ended_q;
      trained  <= trained | ended_q | restored;
      active   <= active + 6'(grant) - 6'(run_end_q);

      unique case (state)
        PICK: begin
          if ((eligible_q != 32'd0) && (active < max_active)) begin
            chosen <= next_pc;
            state  <= GRANT;
          end
        end

        GRANT: begin
          run_directions   <= grant_directions;
          run_from_trained <= from_trained[chosen] && trained[chosen];
          after_last_mask  <= ~((32'd2 << chosen) - 32'd1);
          byte_index       <= '0;
          state            <= (grant_directions == 2'b11) ? OFFER : READ;
        end

        // a run of one direction sends the other direction's narrow lanes ahead of its TRAIN,
        // read from the PC's four map words
        READ: begin
          state <= WAIT;
        end

        WAIT: begin
          if (mask_data_valid) begin
            byte_index <= byte_index + 2'd1;
            state      <= (byte_index == 2'd3) ? MASK : READ;
          end
        end

        MASK: begin
          if (taken) begin
            state <= OFFER;
          end
        end

        OFFER: begin
          if (taken) begin
            state <= PICK;
          end
        end

        default: begin
          state <= PICK;
        end
      endcase
    end
  end

  assign pc_busy = pending_read | pending_write | training;
  assign pc_trained = trained;

  // the grant's PC and directions, whose Vref valid bits the intake clears before the offer
  assign grant_valid = grant;
  assign grant_pc = chosen;
  assign grant_directions = {pending_write[chosen], pending_read[chosen]};

  // a grant clears only its own directions' Vref valid bits, so the other one is still current
  always_ff @(posedge clk) begin
    if (grant) begin
      other_valid <= grant_directions[0] ? vref_valid[1][chosen] : vref_valid[0][chosen];
    end

    if (state == WAIT && mask_data_valid) begin
      mask <= {mask_data & {10{other_valid}}, mask[39:10]};
    end
  end

  // map reads, sent from a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_read <= 1'b0;
    end else begin
      mask_read <= (state == READ);
    end
  end

  assign mask_address = {chosen, byte_index};
  assign mask_direction = run_directions[0];

  // offer, from a register so that no take waits on the state decode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= '0;
    end else begin
      cmd_valid <= ((state == MASK || state == OFFER) && !taken) ? (4'd1 << chosen[4:3]) : 4'd0;
    end
  end

  assign cmd_word = (state == MASK)
                  ? {CMD_MASK, 1'b0, chosen[2:0], mask}
                  : {CMD_TRAIN, 1'b0, chosen[2:0], 5'b0, run_from_trained, run_directions, 32'b0};

endmodule
