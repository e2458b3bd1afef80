module trn_partition #(
  parameter int LANES_PER_CHECKER = 1
) (
  input  logic          core_clk,
  input  logic          core_srst_n,

  input  logic          cmd_valid,
  input  logic [63:0]   cmd_data,
  output logic          cmd_ready,
  output logic          res_valid,
  output logic [63:0]   res_data,
  input  logic          res_ready,

  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,

  input  logic [1279:0] phy_rx_data,
  input  logic [7:0]    phy_rx_valid,
  output logic [2239:0] phy_dly_code,
  output logic [7:0]    phy_dly_load,
  output logic [7:0]    phy_dly_target,
  output logic [47:0]   phy_vref_code,
  output logic [7:0]    phy_vref_load,
  output logic [7:0]    phy_vref_target,
  output logic [7:0]    phy_pat_start,
  output logic [7:0]    phy_pat_dir,
  output logic [1:0]    phy_pat_mode,
  output logic [30:0]   phy_pat_seed,
  output logic [127:0]  phy_rpr_lane,
  output logic [31:0]   phy_rpr_en,
  output logic [7:0]    phy_rpr_load
);

  localparam int LPC = LANES_PER_CHECKER;
  localparam int UNITS = 10 / LPC;

  // chains are stitched in the layout
  assign scan_out = 16'd0;

  // reset registered at the pin, one copy a PC and one for the controller
  logic [7:0] pc_reset_n;
  logic       ctrl_reset_n;

  always_ff @(posedge core_clk) begin
    pc_reset_n <= {8{core_srst_n}};
    ctrl_reset_n <= core_srst_n;
  end

  logic [15:0]  cfg_dwell;
  logic [15:0]  cfg_settle;
  logic [7:0]   cfg_threshold;
  logic [4:0]   cfg_vref_steps;
  logic [5:0]   cfg_vref_start;
  logic [5:0]   cfg_vref_inc;
  logic [6:0]   cfg_start_code;
  logic [1:0]   cfg_pat_mode;
  logic [30:0]  cfg_pat_seed;
  logic [7:0]   cfg_pat_latency;
  logic [7:0]   cfg_min_width;

  logic [7:0]   pc_cmd_valid;
  logic [3:0]   pc_cmd_opcode;
  logic         pc_cmd_target;
  logic [2:0]   pc_cmd_options;
  logic [5:0]   pc_cmd_value;
  logic [39:0]  pc_cmd_fields;
  logic [7:0]   pc_busy;
  logic [31:0]  repair_load;
  logic [3:0]   repair_lane;
  logic         repair_enable;
  logic [7:0]   bank_read;
  logic [7:0]   bank_address;
  logic [511:0] bank_data;

  logic         result_enable0;
  logic         result_enable1;
  logic         result_write;
  logic [7:0]   result_address;
  logic [63:0]  result_write_data;
  logic [63:0]  result_data0;
  logic [63:0]  result_data1;

  logic [7:0]   req_valid;
  logic [7:0]   req_write;
  logic [7:0]   req_bank0;
  logic [7:0]   req_bank1;
  logic [63:0]  req_address;
  logic [511:0] req_data;
  logic [23:0]  req_group;
  logic [7:0]   req_grant;

  logic         bus_valid;
  logic [2:0]   bus_pc;
  logic [2:0]   bus_group;
  logic [7:0]   bus_mask;
  logic [63:0]  bus_data;

  logic [7:0]   stream_request;
  logic [15:0]  stream_directions;
  logic [7:0]   stream_ack;
  logic [7:0]   done_sent;

  part_ctrl u_ctrl (
    .clk               (core_clk),
    .rst_n             (ctrl_reset_n),
    .cmd_valid         (cmd_valid),
    .cmd_data          (cmd_data),
    .cmd_ready         (cmd_ready),
    .res_valid         (res_valid),
    .res_data          (res_data),
    .res_ready         (res_ready),
    .cfg_dwell         (cfg_dwell),
    .cfg_settle        (cfg_settle),
    .cfg_threshold     (cfg_threshold),
    .cfg_vref_steps    (cfg_vref_steps),
    .cfg_vref_start    (cfg_vref_start),
    .cfg_vref_inc      (cfg_vref_inc),
    .cfg_start_code    (cfg_start_code),
    .cfg_pat_mode      (cfg_pat_mode),
    .cfg_pat_seed      (cfg_pat_seed),
    .cfg_pat_latency   (cfg_pat_latency),
    .cfg_min_width     (cfg_min_width),
    .phy_pat_mode      (phy_pat_mode),
    .phy_pat_seed      (phy_pat_seed),
    .pc_cmd_valid      (pc_cmd_valid),
    .pc_cmd_opcode     (pc_cmd_opcode),
    .pc_cmd_target     (pc_cmd_target),
    .pc_cmd_options    (pc_cmd_options),
    .pc_cmd_value      (pc_cmd_value),
    .pc_cmd_fields     (pc_cmd_fields),
    .pc_busy           (pc_busy),
    .repair_load       (repair_load),
    .repair_lane       (repair_lane),
    .repair_enable     (repair_enable),
    .bank_read         (bank_read),
    .bank_address      (bank_address),
    .bank_data         (bank_data),
    .result_enable0    (result_enable0),
    .result_enable1    (result_enable1),
    .result_write      (result_write),
    .result_address    (result_address),
    .result_write_data (result_write_data),
    .result_data0      (result_data0),
    .result_data1      (result_data1),
    .req_valid         (req_valid),
    .req_write         (req_write),
    .req_bank0         (req_bank0),
    .req_bank1         (req_bank1),
    .req_address       (req_address),
    .req_data          (req_data),
    .req_group         (req_group),
    .req_grant         (req_grant),
    .bus_valid         (bus_valid),
    .bus_pc            (bus_pc),
    .bus_group         (bus_group),
    .bus_mask          (bus_mask),
    .bus_data          (bus_data),
    .stream_request    (stream_request),
    .stream_directions (stream_directions),
    .stream_ack        (stream_ack),
    .done_sent         (done_sent)
  );

  result_bank u_result0 (
    .clk        (core_clk),
    .rst_n      (ctrl_reset_n),
    .enable     (result_enable0),
    .write      (result_write),
    .address    (result_address),
    .write_data (result_write_data),
    .read_data  (result_data0)
  );

  result_bank u_result1 (
    .clk        (core_clk),
    .rst_n      (ctrl_reset_n),
    .enable     (result_enable1),
    .write      (result_write),
    .address    (result_address),
    .write_data (result_write_data),
    .read_data  (result_data1)
  );

  for (genvar c = 0; c < 8; c++) begin : g_pc
    logic         lane_clk;
    logic         lane_clock_enable;
    logic         pattern_start;
    logic         window_clear;
    logic         count_enable;
    logic         compare_lane;
    logic         count_lane;
    logic         eval;
    logic         eval_lane;
    logic         advance;
    logic         advance_lane;
    logic [2:0]   probe_kind;
    logic [2:0]   probe_index;
    logic [3:0]   byte_fail;
    logic         any_fail;
    logic [7:0]   error_limit;
    logic [279:0] left_final;
    logic [279:0] right_final;
    logic [39:0]  valid_final;
    logic [279:0] start_code;
    logic [55:0]  lane_value;
    logic [39:0]  lane_load;
    logic         lane_to_start;
    logic         bank_run;
    logic         bank_clear;
    logic [4:0]   bank_step;
    logic         bank_clearing;
    logic [279:0] flush_counts;
    logic [9:0]   flush;
    logic         flush_all;
    logic [39:0]  expected;
    logic         rx_valid;

    pc_ctrl #(
      .PC    (3'(c)),
      .LANES (LPC)
    ) u_pc (
      .clk               (core_clk),
      .rst_n             (pc_reset_n[c]),
      .cfg_dwell         (cfg_dwell),
      .cfg_settle        (cfg_settle),
      .cfg_vref_steps    (cfg_vref_steps),
      .cfg_vref_start    (cfg_vref_start),
      .cfg_vref_inc      (cfg_vref_inc),
      .cfg_start_code    (cfg_start_code),
      .cfg_threshold     (cfg_threshold),
      .cfg_min_width     (cfg_min_width),
      .error_limit       (error_limit),
      .cmd_valid         (pc_cmd_valid[c]),
      .cmd_opcode        (pc_cmd_opcode),
      .cmd_target        (pc_cmd_target),
      .cmd_options       (pc_cmd_options),
      .cmd_value         (pc_cmd_value),
      .cmd_lanes         (pc_cmd_fields),
      .busy              (pc_busy[c]),
      .phy_dly_load      (phy_dly_load[c]),
      .phy_dly_target    (phy_dly_target[c]),
      .phy_vref_code     (phy_vref_code[6 * c +: 6]),
      .phy_vref_load     (phy_vref_load[c]),
      .phy_vref_target   (phy_vref_target[c]),
      .phy_pat_start     (phy_pat_start[c]),
      .phy_pat_dir       (phy_pat_dir[c]),
      .phy_rpr_load      (phy_rpr_load[c]),
      .lane_clock_enable (lane_clock_enable),
      .pattern_start     (pattern_start),
      .window_clear      (window_clear),
      .count_enable      (count_enable),
      .compare_lane      (compare_lane),
      .count_lane        (count_lane),
      .eval              (eval),
      .eval_lane         (eval_lane),
      .advance           (advance),
      .advance_lane      (advance_lane),
      .probe_kind        (probe_kind),
      .probe_index       (probe_index),
      .byte_fail         (byte_fail),
      .any_fail          (any_fail),
      .left_final        (left_final),
      .right_final       (right_final),
      .valid_final       (valid_final),
      .start_code        (start_code),
      .lane_value        (lane_value),
      .lane_load         (lane_load),
      .lane_to_start     (lane_to_start),
      .bank_run          (bank_run),
      .bank_clear        (bank_clear),
      .bank_step         (bank_step),
      .bank_clearing     (bank_clearing),
      .req_valid         (req_valid[c]),
      .req_write         (req_write[c]),
      .req_bank0         (req_bank0[c]),
      .req_bank1         (req_bank1[c]),
      .req_address       (req_address[8 * c +: 8]),
      .req_data          (req_data[64 * c +: 64]),
      .req_group         (req_group[3 * c +: 3]),
      .req_grant         (req_grant[c]),
      .bus_valid         (bus_valid),
      .bus_pc            (bus_pc),
      .bus_group         (bus_group),
      .bus_mask          (bus_mask),
      .bus_data          (bus_data),
      .stream_request    (stream_request[c]),
      .stream_directions (stream_directions[2 * c +: 2]),
      .stream_ack        (stream_ack[c]),
      .done_sent         (done_sent[c])
    );

    // lane path clock, stopped while the PC is idle
    clock_gate u_lane_gate (
      .clk         (core_clk),
      .enable      (lane_clock_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    // every byte of the PC carries the same pattern
    prbs_gen u_prbs (
      .clk        (lane_clk),
      .start      (pattern_start),
      .mode       (cfg_pat_mode),
      .seed       (cfg_pat_seed),
      .latency    (cfg_pat_latency),
      .rx_valid   (phy_rx_valid[c]),
      .expected   (expected),
      .rx_valid_q (rx_valid)
    );

    counter_bank u_bank (
      .clk          (core_clk),
      .rst_n        (pc_reset_n[c]),
      .run          (bank_run),
      .clear        (bank_clear),
      .step         (bank_step),
      .counts       (flush_counts),
      .flush        (flush),
      .flush_all    (flush_all),
      .clearing     (bank_clearing),
      .read_request (bank_read[c]),
      .read_address (bank_address),
      .read_data    (bank_data[64 * c +: 64])
    );

    for (genvar b = 0; b < 4; b++) begin : g_byte
      logic [4:0]     byte_kind;
      logic           byte_last;
      logic           byte_left_next;
      logic [2:0]     byte_coarse_step;
      logic [UNITS-1:0] start_fail;
      logic [LPC-1:0] eval_clk;
      logic [LPC-1:0] final_clk;

      byte_timer #(
        .LANES (LPC),
        .UNITS (UNITS)
      ) u_timer (
        .clk           (core_clk),
        .rst_n         (pc_reset_n[c]),
        .scan_en       (scan_en),
        .eval          (eval),
        .eval_lane     (eval_lane),
        .probe_kind    (probe_kind),
        .probe_index   (probe_index),
        .start_fail    (start_fail),
        .probe_kind_q  (byte_kind),
        .probe_last_q  (byte_last),
        .left_next_q   (byte_left_next),
        .coarse_step_q (byte_coarse_step),
        .any_fail      (byte_fail[b]),
        .eval_clk      (eval_clk),
        .final_clk     (final_clk)
      );

      repair_regs u_repair (
        .clk       (core_clk),
        .rst_n     (pc_reset_n[c]),
        .load      (repair_load[4 * c + b]),
        .lane_in   (repair_lane),
        .enable_in (repair_enable),
        .lane      (phy_rpr_lane[4 * (4 * c + b) +: 4]),
        .enable    (phy_rpr_en[4 * c + b])
      );

      // a checker and a search unit serve LPC neighbouring lanes
      for (genvar u = 0; u < UNITS; u++) begin : g_unit
        localparam int J = 10 * b + LPC * u;
        localparam int I = 40 * c + J;

        logic [3:0]            errors;
        logic [LPC-1:0]        window_pass;
        logic [LPC-1:0]        load_start;
        logic [LPC-1:0]        load_code;
        logic [LPC-1:0][6:0]   load_value;

        lane_checker #(
          .LANES (LPC)
        ) u_checker (
          .clk          (lane_clk),
          .rx_data      (phy_rx_data[4 * I +: 4 * LPC]),
          .expected     (expected[4 * LPC * u +: 4 * LPC]),
          .rx_valid     (rx_valid),
          .compare_lane (compare_lane),
          .errors       (errors)
        );

        for (genvar l = 0; l < LPC; l++) begin : g_lane
          pre_counter u_count (
            .clk          (lane_clk),
            .errors       (errors),
            .count_enable (count_enable && (count_lane == 1'(l))),
            .window_clear (window_clear),
            .flush        (flush[(J + l) / 4] || flush_all),
            .error_limit  (error_limit),
            .flush_count  (flush_counts[7 * (J + l) +: 7]),
            .window_pass  (window_pass[l])
          );

          assign load_start[l] = lane_load[J + l] && lane_to_start;
          assign load_code[l] = lane_load[J + l];
          assign load_value[l] = lane_value[7 * ((J + l) % 8) +: 7];
        end

        search_unit #(
          .LANES (LPC)
        ) u_search (
          .clk          (core_clk),
          .rst_n        (pc_reset_n[c]),
          .scan_en      (scan_en),
          .eval_clk     (eval_clk),
          .final_clk    (final_clk),
          .eval         (eval),
          .eval_lane    (eval_lane),
          .advance      (advance),
          .advance_lane (advance_lane),
          .probe_kind   (byte_kind),
          .probe_last   (byte_last),
          .left_next    (byte_left_next),
          .coarse_step  (byte_coarse_step),
          .window_pass  (window_pass),
          .any_fail     (any_fail),
          .load_start   (load_start),
          .load_code    (load_code),
          .load_value   (load_value),
          .start_fail   (start_fail[u]),
          .code         (phy_dly_code[7 * I +: 7 * LPC]),
          .start_code   (start_code[7 * J +: 7 * LPC]),
          .left_final   (left_final[7 * J +: 7 * LPC]),
          .right_final  (right_final[7 * J +: 7 * LPC]),
          .valid_final  (valid_final[J +: LPC])
        );
      end
    end
  end

endmodule
