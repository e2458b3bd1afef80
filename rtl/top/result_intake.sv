module result_intake
  import trn_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [3:0]           partition_up,

  input  logic [3:0]           res_valid,
  input  logic [3:0][63:0]     res_data,
  output logic [3:0]           res_ready,

  output logic                 lane_valid,
  output logic [1:0]           lane_partition,
  output logic                 lane_direction,
  output logic                 lane_right,
  output logic [3:0]           lane_quad,
  output logic [31:0]          lane_fields,
  output logic                 done_valid,
  output logic [1:0]           done_partition,
  output logic [2:0]           done_pc,
  output logic [1:0]           done_directions,
  input  logic [3:0]           release_store,

  input  logic                 grant_valid,
  input  logic [4:0]           grant_pc,
  input  logic [1:0]           grant_directions,
  output logic [1:0][31:0]     vref_valid,

  output logic                 read_valid,
  output logic [1:0]           read_partition,
  output logic                 read_high,
  output logic                 read_busy,
  output logic [31:0]          read_data,

  input  logic                 dec_read,
  input  logic                 dec_select,
  input  logic [7:0]           dec_address,
  output logic                 dec_data_valid,
  output logic [63:0]          dec_data,

  output logic [1:0]           ram_enable,
  output logic [1:0]           ram_write,
  output logic [1:0][7:0]      ram_address,
  output logic [1:0][63:0]     ram_write_data,
  input  logic [1:0][63:0]     ram_read_data
);

  typedef enum logic [1:0] {
    RMW_IDLE,
    RMW_READ,
    RMW_DATA,
    RMW_WRITE
  } rmw_state_t;

  logic [3:0]       head_valid;
  logic [3:0][53:0] head_word;
  logic [3:0]       head_needs_store;
  logic [3:0]       head_done;
  logic [3:0]       take;
  logic [3:0]       taken;
  logic [3:0]       eligible;
  logic [3:0]       locked;
  logic [1:0]       turn;
  logic [1:0]       pick;
  logic             any;
  logic             rmw_block;

  logic             s1_valid;
  logic [1:0]       s1_partition;
  logic [53:0]      s1_word;
  logic [3:0]       s1_type;
  logic             s1_direction;
  logic [1:0]       s1_kind;
  logic [2:0]       s1_pc;
  logic [3:0]       s1_quad;
  logic [5:0]       s1_vref;
  logic [31:0]      s1_fields;
  logic             s1_result;
  logic             s1_center;
  logic             s1_summary;
  logic [7:0]       center_address;

  logic [31:0]      center_low [4];
  logic [5:0]       center_group [4];

  rmw_state_t       rmw_state;
  logic             rmw_direction;
  logic [1:0]       rmw_partition;
  logic [2:0]       rmw_pc;
  logic [5:0]       rmw_code;
  logic [63:0]      rmw_word;

  logic             dec_pending;
  logic             dec_select_q;
  logic [7:0]       dec_address_q;
  logic [1:0]       center_write;
  logic [1:0]       vref_read;
  logic [1:0]       vref_write;
  logic [1:0]       dec_issue;
  logic [1:0]       read_issue;
  logic [1:0]       read_d1;
  logic [1:0]       read_d2;
  logic [1:0]       dec_d1;
  logic [1:0]       dec_d2;
  logic [1:0]       dec_d3;
  logic [1:0][47:0] read_q;
  logic [63:0]      dec_data_q;
  logic [63:0]      dec_word;
  logic             vref_written;

  // result links
  for (genvar p = 0; p < 4; p++) begin : g_link
    res_receiver u_receiver (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .partition_up     (partition_up[p]),
      .res_valid        (res_valid[p]),
      .res_data         (res_data[p]),
      .res_ready        (res_ready[p]),
      .head_valid       (head_valid[p]),
      .head_word        (head_word[p]),
      .head_needs_store (head_needs_store[p]),
      .head_done        (head_done[p]),
      .pop              (taken[p])
    );

    // left, right and done words wait while the mapper still holds the partition's last run
    assign eligible[p] = head_valid[p] && !taken[p] && !rmw_block && !(head_needs_store[p] && locked[p]);
  end

  // round-robin over the partitions
  always_comb begin
    pick = turn;
    any  = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      if (eligible[2'(32'(turn) + i)]) begin
        pick = 2'(32'(turn) + i);
        any  = 1'b1;
      end
    end
  end

  assign take = any ? (4'd1 << pick) : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn     <= '0;
      s1_valid <= 1'b0;
      locked   <= '0;
      taken    <= '0;
    end else begin
      if (any) begin
        turn <= pick + 2'd1;
      end

      s1_valid <= any;
      taken    <= take;
      locked   <= (locked | (take & head_done)) & ~release_store;
    end
  end

  always_ff @(posedge clk) begin
    if (any) begin
      s1_partition <= pick;
      s1_word      <= head_word[pick];
    end
  end

  // taken word
  assign s1_type = s1_word[53:50];
  assign s1_direction = s1_word[49];
  assign s1_kind = s1_word[48:47];
  assign s1_pc = s1_word[46:44];
  assign s1_quad = s1_word[43:40];
  assign s1_vref = s1_word[39:34];
  assign s1_fields = s1_word[31:0];
  assign s1_result = s1_valid && (s1_type == RES_RESULT);
  assign s1_center = s1_result && (s1_kind == KIND_CENTER);
  assign s1_summary = s1_valid && (s1_type == RES_SUMMARY);

  assign lane_valid = s1_result && (s1_kind == KIND_LEFT || s1_kind == KIND_RIGHT);
  assign lane_partition = s1_partition;
  assign lane_direction = s1_direction;
  assign lane_right = (s1_kind == KIND_RIGHT);
  assign lane_quad = s1_quad;
  assign lane_fields = s1_fields;

  assign done_valid = s1_valid && (s1_type == RES_DONE);
  assign done_partition = s1_partition;
  assign done_pc = s1_pc;
  assign done_directions = s1_word[33:32];

  assign read_valid = s1_valid && (s1_type == RES_READ || s1_type == RES_READ_BUSY);
  assign read_partition = s1_partition;
  assign read_high = s1_direction;
  assign read_busy = (s1_type == RES_READ_BUSY);
  assign read_data = s1_fields;

  // center words; the group's place in the PC is worked out with the first half
  for (genvar p = 0; p < 4; p++) begin : g_center
    always_ff @(posedge clk) begin
      if (s1_center && !s1_quad[0] && (s1_partition == 2'(p))) begin
        center_low[p]   <= s1_fields;
        center_group[p] <= 6'(s1_pc) * 6'd5 + 6'(s1_quad[3:1]);
      end
    end
  end

  assign center_address = 8'(s1_partition) * 8'd40 + 8'(center_group[s1_partition]);

  // vref read-modify-write, with no word taken meanwhile
  assign rmw_block = s1_summary || (rmw_state != RMW_IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_state <= RMW_IDLE;
    end else begin
      unique case (rmw_state)
        RMW_IDLE: begin
          if (s1_summary) begin
            rmw_state <= RMW_READ;
          end
        end

        RMW_READ: begin
          rmw_state <= RMW_DATA;
        end

        RMW_DATA: begin
          rmw_state <= RMW_WRITE;
        end

        RMW_WRITE: begin
          rmw_state <= RMW_IDLE;
        end

        default: begin
          rmw_state <= RMW_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (s1_summary) begin
      rmw_direction <= s1_direction;
      rmw_partition <= s1_partition;
      rmw_pc        <= s1_pc;
      rmw_code      <= s1_vref;
    end
  end

  // only the codes are kept in the macro; bits 7:6 of each byte are written zero, as a read
  // takes bit 7 from the valid bits below
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      rmw_word[8 * c +: 8] = {2'b00, (rmw_pc == 3'(c)) ? rmw_code : read_q[rmw_direction][6 * c +: 6]};
    end
  end

  // memory port priority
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

  for (genvar d = 0; d < 2; d++) begin : g_port
    assign center_write[d] = s1_center && s1_quad[0] && (s1_direction == 1'(d));
    assign vref_read[d] = s1_summary && (s1_direction == 1'(d));
    assign vref_write[d] = (rmw_state == RMW_WRITE) && (rmw_direction == 1'(d));
    assign dec_issue[d] = dec_pending && (dec_select_q == 1'(d)) && !center_write[d] && !vref_read[d] && !vref_write[d];
    assign read_issue[d] = vref_read[d] || dec_issue[d];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ram_enable[d] <= 1'b0;
        ram_write[d]  <= 1'b0;
        read_d1[d]    <= 1'b0;
        read_d2[d]    <= 1'b0;
        dec_d1[d]     <= 1'b0;
        dec_d2[d]     <= 1'b0;
        dec_d3[d]     <= 1'b0;
      end else begin
        ram_enable[d] <= center_write[d] || vref_write[d] || read_issue[d];
        ram_write[d]  <= center_write[d] || vref_write[d];
        read_d1[d]    <= read_issue[d];
        read_d2[d]    <= read_d1[d];
        dec_d1[d]     <= dec_issue[d];
        dec_d2[d]     <= dec_d1[d];
        dec_d3[d]     <= dec_d2[d];
      end
    end

    always_ff @(posedge clk) begin
      if (vref_write[d]) begin
        ram_address[d]    <= 8'd160 + 8'(rmw_partition);
        ram_write_data[d] <= rmw_word;
      end else if (center_write[d]) begin
        ram_address[d]    <= center_address;
        ram_write_data[d] <= {s1_fields, center_low[s1_partition]};
      end else if (vref_read[d]) begin
        ram_address[d]    <= 8'd160 + 8'(s1_partition);
      end else if (dec_issue[d]) begin
        ram_address[d]    <= dec_address_q;
      end
    end

    // the macro's output is unknown after a cycle without a read, so it is taken only after one
    always_ff @(posedge clk) begin
      if (read_d2[d] && !dec_d2[d]) begin
        for (int c = 0; c < 8; c++) begin
          read_q[d][6 * c +: 6] <= ram_read_data[d][8 * c +: 6];
        end
      end
    end
  end

  // Vref valid bits, a PC and direction each, in registers with no reset, so that they outlast a
  // core reset as the memories' words do. A grant clears its directions' bits before its offer,
  // and a bit is set at the edge where the macro writes its summary's Vref word. A read of words
  // 160 to 163 takes bit 7 from here at the edge after the macro read it, which sees the bits as
  // they were at that read, so the word and its valid bits come from the same side of a write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vref_written <= 1'b0;
    end else begin
      vref_written <= (rmw_state == RMW_WRITE);
    end
  end

  for (genvar d = 0; d < 2; d++) begin : g_vref
    for (genvar c = 0; c < 32; c++) begin : g_pc
      always_ff @(posedge clk) begin
        if (grant_valid && grant_directions[d] && (grant_pc == 5'(c))) begin
          vref_valid[d][c] <= 1'b0;
        end else if (vref_written && (rmw_direction == 1'(d)) && ({rmw_partition, rmw_pc} == 5'(c))) begin
          vref_valid[d][c] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    dec_word = dec_d2[1] ? ram_read_data[1] : ram_read_data[0];
    if (dec_address_q[7:2] == 6'd40) begin
      for (int c = 0; c < 8; c++) begin
        dec_word[8 * c + 7] = vref_valid[dec_select_q][{dec_address_q[1:0], 3'(c)}];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dec_d2 != 2'd0) begin
      dec_data_q <= dec_word;
    end
  end

  assign dec_data_valid = |dec_d3;
  assign dec_data = dec_data_q;

endmodule
