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
  input  logic [3:0]  link_pending,

  output logic [31:0] pc_busy,
  output logic [31:0] pc_trained,

  output logic        grant_valid,
  output logic [4:0]  grant_pc,
  output logic [1:0]  grant_directions,

  output logic [3:0]  cmd_valid,
  output logic [46:0] cmd_word,
  input  logic [3:0]  cmd_take
);

  typedef enum logic [1:0] {
    PICK,
    GRANT,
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
      eligible_q       <= '0;
    end else begin
      eligible_q <= eligible;

      // a request that meets a grant of its PC is kept for a later run
      pending_read  <= (pending_read & ~granted) | read_set;
      pending_write <= (pending_write & ~granted) | write_set;

      if (request) begin
        from_trained <= (from_trained & ~request_mask) | (request_retrain ? request_mask : 32'd0);
      end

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
          state            <= OFFER;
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

  // offer, from a register so that no take waits on the state decode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= '0;
    end else begin
      cmd_valid <= (state == OFFER && !taken) ? (4'd1 << chosen[4:3]) : 4'd0;
    end
  end
  assign cmd_word = {CMD_TRAIN[2:0], 1'b0, chosen[2:0], 5'b0, run_from_trained, run_directions, 32'b0};

endmodule
