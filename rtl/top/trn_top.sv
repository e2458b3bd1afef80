module trn_top
  import trn_pkg::*;
(
  input  logic          core_clk,
  input  logic          cfg_clk,
  input  logic          core_rst_n,
  input  logic          cfg_rst_n,

  input  logic          cfg_rx_valid,
  input  logic [63:0]   cfg_rx_data,
  output logic          cfg_rx_ready,
  output logic          cfg_tx_valid,
  output logic [63:0]   cfg_tx_data,
  input  logic          cfg_tx_ready,

  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [71:0]   scan_out,

  input  logic [5119:0] phy_rx_data,
  input  logic [31:0]   phy_rx_valid,
  output logic [8959:0] phy_dly_code,
  output logic [31:0]   phy_dly_load,
  output logic [31:0]   phy_dly_target,
  output logic [191:0]  phy_vref_code,
  output logic [31:0]   phy_vref_load,
  output logic [31:0]   phy_vref_target,
  output logic [31:0]   phy_pat_start,
  output logic [31:0]   phy_pat_dir,
  output logic [7:0]    phy_pat_mode,
  output logic [123:0]  phy_pat_seed,
  output logic [511:0]  phy_rpr_lane,
  output logic [127:0]  phy_rpr_en,
  output logic [31:0]   phy_rpr_load
);

  logic                 core_rst_core_n;
  logic                 cfg_rst_core_n;
  logic                 cfg_rst_cfg_n;
  logic                 core_rst_cfg_n;
  logic                 core_link_up;
  logic                 cfg_link_up;
  logic [3:0]           part_rst_stage;
  logic [3:0]           part_rst_n;
  logic [3:0]           part_up;

  logic                 rx_push;
  logic [63:0]          rx_push_data;
  logic [3:0]           rx_used;
  logic                 rx_valid;
  logic [63:0]          rx_data;
  logic                 rx_pop;
  logic                 tx_push;
  logic [63:0]          tx_push_data;
  logic [3:0]           tx_used;
  logic                 tx_valid;
  logic [63:0]          tx_data;
  logic                 tx_pop;

  logic [5:0]           max_active;
  logic [7:0]           min_width;
  logic [15:0]          fail_count;
  logic                 seq_request;
  logic [31:0]          seq_mask;
  logic [1:0]           seq_directions;
  logic                 seq_retrain;
  logic                 restore_done;
  logic [4:0]           restore_pc;
  logic                 complete;
  logic [4:0]           complete_pc;
  logic [31:0]          pc_busy;
  logic [31:0]          pc_trained;
  logic                 grant_valid;
  logic [4:0]           grant_pc;
  logic [1:0]           grant_directions;
  logic [1:0][31:0]     vref_valid;
  logic                 extra_read;
  logic [4:0]           extra_read_pc;
  logic                 mask_read;
  logic [6:0]           mask_address;
  logic                 mask_direction;
  logic                 mask_data_valid;
  logic [9:0]           mask_data;

  logic [3:0]           seq_cmd_valid;
  logic [47:0]          seq_cmd_word;
  logic [3:0]           seq_cmd_take;
  logic [3:0]           dec_cmd_valid;
  logic [47:0]          dec_cmd_word;
  logic [3:0]           dec_cmd_take;
  logic [3:0]           map_cmd_valid;
  logic [47:0]          map_cmd_word;
  logic [3:0]           map_cmd_take;

  logic [3:0]           cmd_valid;
  logic [3:0][63:0]     cmd_data;
  logic [3:0]           cmd_ready;
  logic [3:0]           res_valid;
  logic [3:0][63:0]     res_data;
  logic [3:0]           res_ready;
  logic [3:0]           arbiter_holding;
  logic [3:0]           part_cmd_valid;
  logic [3:0][63:0]     part_cmd_data;
  logic [3:0]           part_cmd_ready;
  logic [3:0]           part_res_valid;
  logic [3:0][63:0]     part_res_data;
  logic [3:0]           part_res_ready;

  logic                 lane_valid;
  logic [1:0]           lane_partition;
  logic                 lane_direction;
  logic                 lane_right;
  logic [3:0]           lane_quad;
  logic [31:0]          lane_fields;
  logic                 done_valid;
  logic [1:0]           done_partition;
  logic [2:0]           done_pc;
  logic [1:0]           done_directions;
  logic [3:0]           release_store;

  logic                 read_valid;
  logic [1:0]           read_partition;
  logic                 read_high;
  logic                 read_busy;
  logic [31:0]          read_data;

  logic                 trained_read;
  logic                 trained_select;
  logic [7:0]           trained_address;
  logic                 trained_data_valid;
  logic [63:0]          trained_data;
  logic                 map_read;
  logic                 map_select;
  logic [7:0]           map_address;
  logic                 map_data_valid;
  logic [31:0]          map_data;

  logic [1:0]           trained_enable;
  logic [1:0]           trained_write;
  logic [1:0][7:0]      trained_ram_address;
  logic [1:0][63:0]     trained_write_data;
  logic [1:0][63:0]     trained_read_data;
  logic [1:0]           log_enable;
  logic [1:0]           log_write;
  logic [1:0][7:0]      log_ram_address;
  logic [1:0][31:0]     log_write_data;
  logic [1:0][31:0]     log_read_data;

  // resets, each taken into both domains
  reset_sync u_core_rst_core (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_rst_core_n)
  );

  reset_sync u_cfg_rst_core (
    .clk         (core_clk),
    .async_rst_n (cfg_rst_n),
    .sync_rst_n  (cfg_rst_core_n)
  );

  reset_sync u_cfg_rst_cfg (
    .clk         (cfg_clk),
    .async_rst_n (cfg_rst_n),
    .sync_rst_n  (cfg_rst_cfg_n)
  );

  reset_sync u_core_rst_cfg (
    .clk         (cfg_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_rst_cfg_n)
  );

  link_hold u_core_link_hold (
    .clk          (core_clk),
    .local_rst_n  (core_rst_core_n),
    .remote_rst_n (cfg_rst_core_n),
    .link_up      (core_link_up)
  );

  link_hold u_cfg_link_hold (
    .clk          (cfg_clk),
    .local_rst_n  (cfg_rst_cfg_n),
    .remote_rst_n (core_rst_cfg_n),
    .link_up      (cfg_link_up)
  );

  // partition reset, two stages of their own toward each partition, the last
  // beside it with the link relays, which it also resets; the partition
  // registers it once more at its pin, so the result links open a cycle after that
  always_ff @(posedge core_clk) begin
    part_rst_stage <= {4{core_rst_core_n}};
    part_rst_n     <= part_rst_stage;
    part_up        <= part_rst_n;
  end

  // configuration link
  cfg_framer u_cfg_framer (
    .clk          (cfg_clk),
    .rst_n        (cfg_rst_cfg_n),
    .link_up      (cfg_link_up),
    .cfg_rx_valid (cfg_rx_valid),
    .cfg_rx_data  (cfg_rx_data),
    .cfg_rx_ready (cfg_rx_ready),
    .cfg_tx_valid (cfg_tx_valid),
    .cfg_tx_data  (cfg_tx_data),
    .cfg_tx_ready (cfg_tx_ready),
    .rx_push      (rx_push),
    .rx_push_data (rx_push_data),
    .rx_used      (rx_used),
    .tx_pop       (tx_pop),
    .tx_valid     (tx_valid),
    .tx_data      (tx_data)
  );

  cfg_fifo u_cfg_rx_fifo (
    .scan_en    (scan_en),
    .wr_clk     (cfg_clk),
    .wr_link_up (cfg_link_up),
    .wr_en      (rx_push),
    .wr_data    (rx_push_data),
    .wr_used    (rx_used),
    .rd_clk     (core_clk),
    .rd_link_up (core_link_up),
    .rd_en      (rx_pop),
    .rd_valid   (rx_valid),
    .rd_data    (rx_data)
  );

  cfg_fifo u_cfg_tx_fifo (
    .scan_en    (scan_en),
    .wr_clk     (core_clk),
    .wr_link_up (core_link_up),
    .wr_en      (tx_push),
    .wr_data    (tx_push_data),
    .wr_used    (tx_used),
    .rd_clk     (cfg_clk),
    .rd_link_up (cfg_link_up),
    .rd_en      (tx_pop),
    .rd_valid   (tx_valid),
    .rd_data    (tx_data)
  );

  // core units
  cfg_decoder u_cfg_decoder (
    .clk                (core_clk),
    .rst_n              (core_rst_core_n),
    .link_up            (core_link_up),
    .rx_valid           (rx_valid),
    .rx_data            (rx_data),
    .rx_pop             (rx_pop),
    .tx_push            (tx_push),
    .tx_data            (tx_push_data),
    .tx_used            (tx_used),
    .max_active         (max_active),
    .min_width          (min_width),
    .fail_count         (fail_count),
    .seq_request        (seq_request),
    .seq_mask           (seq_mask),
    .seq_directions     (seq_directions),
    .seq_retrain        (seq_retrain),
    .restore_done       (restore_done),
    .restore_pc         (restore_pc),
    .pc_busy            (pc_busy),
    .pc_trained         (pc_trained),
    .vref_valid         (vref_valid),
    .cmd_valid          (dec_cmd_valid),
    .cmd_word           (dec_cmd_word),
    .cmd_take           (dec_cmd_take),
    .cmd_pending        (arbiter_holding),
    .read_valid         (read_valid),
    .read_partition     (read_partition),
    .read_high          (read_high),
    .read_busy          (read_busy),
    .read_data          (read_data),
    .trained_read       (trained_read),
    .trained_select     (trained_select),
    .trained_address    (trained_address),
    .trained_data_valid (trained_data_valid),
    .trained_data       (trained_data),
    .map_read           (map_read),
    .map_select         (map_select),
    .map_address        (map_address),
    .map_data_valid     (map_data_valid),
    .map_data           (map_data)
  );

  train_seq u_train_seq (
    .clk                (core_clk),
    .rst_n              (core_rst_core_n),
    .request            (seq_request),
    .request_mask       (seq_mask),
    .request_directions (seq_directions),
    .request_retrain    (seq_retrain),
    .max_active         (max_active),
    .restore_done       (restore_done),
    .restore_pc         (restore_pc),
    .complete           (complete),
    .complete_pc        (complete_pc),
    .extra_read         (extra_read),
    .extra_read_pc      (extra_read_pc),
    .link_pending       (arbiter_holding),
    .vref_valid         (vref_valid),
    .pc_busy            (pc_busy),
    .pc_trained         (pc_trained),
    .grant_valid        (grant_valid),
    .grant_pc           (grant_pc),
    .grant_directions   (grant_directions),
    .mask_read          (mask_read),
    .mask_address       (mask_address),
    .mask_direction     (mask_direction),
    .mask_data_valid    (mask_data_valid),
    .mask_data          (mask_data),
    .cmd_valid          (seq_cmd_valid),
    .cmd_word           (seq_cmd_word),
    .cmd_take           (seq_cmd_take)
  );

  result_intake u_result_intake (
    .clk             (core_clk),
    .rst_n           (core_rst_core_n),
    .scan_en         (scan_en),
    .partition_up    (part_up),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_ready       (res_ready),
    .lane_valid      (lane_valid),
    .lane_partition  (lane_partition),
    .lane_direction  (lane_direction),
    .lane_right      (lane_right),
    .lane_quad       (lane_quad),
    .lane_fields     (lane_fields),
    .done_valid      (done_valid),
    .done_partition  (done_partition),
    .done_pc         (done_pc),
    .done_directions (done_directions),
    .release_store   (release_store),
    .grant_valid     (grant_valid),
    .grant_pc        (grant_pc),
    .grant_directions(grant_directions),
    .vref_valid      (vref_valid),
    .read_valid      (read_valid),
    .read_partition  (read_partition),
    .read_high       (read_high),
    .read_busy       (read_busy),
    .read_data       (read_data),
    .dec_read        (trained_read),
    .dec_select      (trained_select),
    .dec_address     (trained_address),
    .dec_data_valid  (trained_data_valid),
    .dec_data        (trained_data),
    .ram_enable      (trained_enable),
    .ram_write       (trained_write),
    .ram_address     (trained_ram_address),
    .ram_write_data  (trained_write_data),
    .ram_read_data   (trained_read_data)
  );

  repair_mapper u_repair_mapper (
    .clk             (core_clk),
    .rst_n           (core_rst_core_n),
    .scan_en         (scan_en),
    .min_width       (min_width),
    .lane_valid      (lane_valid),
    .lane_partition  (lane_partition),
    .lane_direction  (lane_direction),
    .lane_right      (lane_right),
    .lane_quad       (lane_quad),
    .lane_fields     (lane_fields),
    .done_valid      (done_valid),
    .done_partition  (done_partition),
    .done_pc         (done_pc),
    .done_directions (done_directions),
    .release_store   (release_store),
    .vref_valid      (vref_valid),
    .complete        (complete),
    .complete_pc     (complete_pc),
    .extra_read      (extra_read),
    .extra_read_pc   (extra_read_pc),
    .fail_count      (fail_count),
    .cmd_valid       (map_cmd_valid),
    .cmd_word        (map_cmd_word),
    .cmd_take        (map_cmd_take),
    .mask_read       (mask_read),
    .mask_address    (mask_address),
    .mask_direction  (mask_direction),
    .mask_data_valid (mask_data_valid),
    .mask_data       (mask_data),
    .dec_read        (map_read),
    .dec_select      (map_select),
    .dec_address     (map_address),
    .dec_data_valid  (map_data_valid),
    .dec_data        (map_data),
    .ram_enable      (log_enable),
    .ram_write       (log_write),
    .ram_address     (log_ram_address),
    .ram_write_data  (log_write_data),
    .ram_read_data   (log_read_data)
  );

  // top memories
  sram_256x64 u_trained_rd (
    .clk        (core_clk),
    .enable     (trained_enable[0]),
    .write      (trained_write[0]),
    .address    (trained_ram_address[0]),
    .write_data (trained_write_data[0]),
    .read_data  (trained_read_data[0])
  );

  sram_256x64 u_trained_wr (
    .clk        (core_clk),
    .enable     (trained_enable[1]),
    .write      (trained_write[1]),
    .address    (trained_ram_address[1]),
    .write_data (trained_write_data[1]),
    .read_data  (trained_read_data[1])
  );

  sram_256x32 u_repair_map (
    .clk        (core_clk),
    .enable     (log_enable[0]),
    .write      (log_write[0]),
    .address    (log_ram_address[0]),
    .write_data (log_write_data[0]),
    .read_data  (log_read_data[0])
  );

  sram_256x32 u_fail_log (
    .clk        (core_clk),
    .enable     (log_enable[1]),
    .write      (log_write[1]),
    .address    (log_ram_address[1]),
    .write_data (log_write_data[1]),
    .read_data  (log_read_data[1])
  );

  // command arbiters
  for (genvar p = 0; p < 4; p++) begin : g_cmd
    cmd_arbiter u_cmd_arbiter (
      .clk          (core_clk),
      .rst_n        (core_rst_core_n),
      .scan_en      (scan_en),
      .source_valid ({map_cmd_valid[p], dec_cmd_valid[p], seq_cmd_valid[p]}),
      .source_word  ({map_cmd_word, dec_cmd_word, seq_cmd_word}),
      .source_take  ({map_cmd_take[p], dec_cmd_take[p], seq_cmd_take[p]}),
      .cmd_valid    (cmd_valid[p]),
      .cmd_data     (cmd_data[p]),
      .cmd_ready    (cmd_ready[p]),
      .cmd_sent     (part_cmd_valid[p]),
      .holding      (arbiter_holding[p])
    );
  end

  // link relays above each partition's pins; between their registers and
  // those of the arbiters and the intake, the north band is crossed by wire
  // alone, and the relays carry only the bits that the far side uses.  A relay
  // opens its link a cycle after its reset ends, as the partition does.
  for (genvar p = 0; p < 4; p++) begin : g_relay
    logic [47:0] cmd_word;
    logic [53:0] res_word;

    link_relay #(.WIDTH(48)) u_cmd_relay (
      .clk       (core_clk),
      .rst_n     (part_rst_n[p]),
      .scan_en   (scan_en),
      .in_valid  (cmd_valid[p]),
      .in_data   ({cmd_data[p][63:60], cmd_data[p][43:0]}),
      .in_ready  (cmd_ready[p]),
      .out_valid (part_cmd_valid[p]),
      .out_data  (cmd_word),
      .out_ready (part_cmd_ready[p])
    );

    assign part_cmd_data[p] = {cmd_word[47:44], 16'b0, cmd_word[43:0]};

    link_relay #(.WIDTH(54)) u_res_relay (
      .clk       (core_clk),
      .rst_n     (part_rst_n[p]),
      .scan_en   (scan_en),
      .in_valid  (part_res_valid[p]),
      .in_data   ({part_res_data[p][63:50], part_res_data[p][47:42], part_res_data[p][33:0]}),
      .in_ready  (part_res_ready[p]),
      .out_valid (res_valid[p]),
      .out_data  (res_word),
      .out_ready (res_ready[p])
    );

    assign res_data[p] = {res_word[53:40], 2'b0, res_word[39:34], 8'b0, res_word[33:0]};
  end

  // partitions, west to east
  trn_partition u_part0 (
    .core_clk        (core_clk),
    .core_srst_n     (part_rst_n[0]),
    .cmd_valid       (part_cmd_valid[0]),
    .cmd_data        (part_cmd_data[0]),
    .cmd_ready       (part_cmd_ready[0]),
    .res_valid       (part_res_valid[0]),
    .res_data        (part_res_data[0]),
    .res_ready       (part_res_ready[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:0]),
    .scan_out        (scan_out[15:0]),
    .phy_rx_data     (phy_rx_data[1279:0]),
    .phy_rx_valid    (phy_rx_valid[7:0]),
    .phy_dly_code    (phy_dly_code[2239:0]),
    .phy_dly_load    (phy_dly_load[7:0]),
    .phy_dly_target  (phy_dly_target[7:0]),
    .phy_vref_code   (phy_vref_code[47:0]),
    .phy_vref_load   (phy_vref_load[7:0]),
    .phy_vref_target (phy_vref_target[7:0]),
    .phy_pat_start   (phy_pat_start[7:0]),
    .phy_pat_dir     (phy_pat_dir[7:0]),
    .phy_pat_mode    (phy_pat_mode[1:0]),
    .phy_pat_seed    (phy_pat_seed[30:0]),
    .phy_rpr_lane    (phy_rpr_lane[127:0]),
    .phy_rpr_en      (phy_rpr_en[31:0]),
    .phy_rpr_load    (phy_rpr_load[7:0])
  );


  trn_partition u_part1 (
    .core_clk        (core_clk),
    .core_srst_n     (part_rst_n[1]),
    .cmd_valid       (part_cmd_valid[1]),
    .cmd_data        (part_cmd_data[1]),
    .cmd_ready       (part_cmd_ready[1]),
    .res_valid       (part_res_valid[1]),
    .res_data        (part_res_data[1]),
    .res_ready       (part_res_ready[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:16]),
    .scan_out        (scan_out[31:16]),
    .phy_rx_data     (phy_rx_data[2559:1280]),
    .phy_rx_valid    (phy_rx_valid[15:8]),
    .phy_dly_code    (phy_dly_code[4479:2240]),
    .phy_dly_load    (phy_dly_load[15:8]),
    .phy_dly_target  (phy_dly_target[15:8]),
    .phy_vref_code   (phy_vref_code[95:48]),
    .phy_vref_load   (phy_vref_load[15:8]),
    .phy_vref_target (phy_vref_target[15:8]),
    .phy_pat_start   (phy_pat_start[15:8]),
    .phy_pat_dir     (phy_pat_dir[15:8]),
    .phy_pat_mode    (phy_pat_mode[3:2]),
    .phy_pat_seed    (phy_pat_seed[61:31]),
    .phy_rpr_lane    (phy_rpr_lane[255:128]),
    .phy_rpr_en      (phy_rpr_en[63:32]),
    .phy_rpr_load    (phy_rpr_load[15:8])
  );


  trn_partition u_part2 (
    .core_clk        (core_clk),
    .core_srst_n     (part_rst_n[2]),
    .cmd_valid       (part_cmd_valid[2]),
    .cmd_data        (part_cmd_data[2]),
    .cmd_ready       (part_cmd_ready[2]),
    .res_valid       (part_res_valid[2]),
    .res_data        (part_res_data[2]),
    .res_ready       (part_res_ready[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[47:32]),
    .scan_out        (scan_out[47:32]),
    .phy_rx_data     (phy_rx_data[3839:2560]),
    .phy_rx_valid    (phy_rx_valid[23:16]),
    .phy_dly_code    (phy_dly_code[6719:4480]),
    .phy_dly_load    (phy_dly_load[23:16]),
    .phy_dly_target  (phy_dly_target[23:16]),
    .phy_vref_code   (phy_vref_code[143:96]),
    .phy_vref_load   (phy_vref_load[23:16]),
    .phy_vref_target (phy_vref_target[23:16]),
    .phy_pat_start   (phy_pat_start[23:16]),
    .phy_pat_dir     (phy_pat_dir[23:16]),
    .phy_pat_mode    (phy_pat_mode[5:4]),
    .phy_pat_seed    (phy_pat_seed[92:62]),
    .phy_rpr_lane    (phy_rpr_lane[383:256]),
    .phy_rpr_en      (phy_rpr_en[95:64]),
    .phy_rpr_load    (phy_rpr_load[23:16])
  );


  trn_partition u_part3 (
    .core_clk        (core_clk),
    .core_srst_n     (part_rst_n[3]),
    .cmd_valid       (part_cmd_valid[3]),
    .cmd_data        (part_cmd_data[3]),
    .cmd_ready       (part_cmd_ready[3]),
    .res_valid       (part_res_valid[3]),
    .res_data        (part_res_data[3]),
    .res_ready       (part_res_ready[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[63:48]),
    .scan_out        (scan_out[63:48]),
    .phy_rx_data     (phy_rx_data[5119:3840]),
    .phy_rx_valid    (phy_rx_valid[31:24]),
    .phy_dly_code    (phy_dly_code[8959:6720]),
    .phy_dly_load    (phy_dly_load[31:24]),
    .phy_dly_target  (phy_dly_target[31:24]),
    .phy_vref_code   (phy_vref_code[191:144]),
    .phy_vref_load   (phy_vref_load[31:24]),
    .phy_vref_target (phy_vref_target[31:24]),
    .phy_pat_start   (phy_pat_start[31:24]),
    .phy_pat_dir     (phy_pat_dir[31:24]),
    .phy_pat_mode    (phy_pat_mode[7:6]),
    .phy_pat_seed    (phy_pat_seed[123:93]),
    .phy_rpr_lane    (phy_rpr_lane[511:384]),
    .phy_rpr_en      (phy_rpr_en[127:96]),
    .phy_rpr_load    (phy_rpr_load[31:24])
  );

  // the top's own chains are stitched in the layout
  assign scan_out[71:64] = 8'b0;

endmodule
