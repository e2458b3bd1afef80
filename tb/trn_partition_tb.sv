module trn_partition_tb;

  logic          core_clk;
  logic          core_srst_n;
  logic          cmd_valid;
  logic [63:0]   cmd_data;
  logic          cmd_ready;
  logic          res_valid;
  logic [63:0]   res_data;
  logic          res_ready;
  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;
  logic [1279:0] phy_rx_data;
  logic [7:0]    phy_rx_valid;
  logic [2239:0] phy_dly_code;
  logic [7:0]    phy_dly_load;
  logic [7:0]    phy_dly_target;
  logic [47:0]   phy_vref_code;
  logic [7:0]    phy_vref_load;
  logic [7:0]    phy_vref_target;
  logic [7:0]    phy_pat_start;
  logic [7:0]    phy_pat_dir;
  logic [1:0]    phy_pat_mode;
  logic [30:0]   phy_pat_seed;
  logic [127:0]  phy_rpr_lane;
  logic [31:0]   phy_rpr_en;
  logic [7:0]    phy_rpr_load;

  trn_partition dut (
    .core_clk        (core_clk),
    .core_srst_n     (core_srst_n),
    .cmd_valid       (cmd_valid),
    .cmd_data        (cmd_data),
    .cmd_ready       (cmd_ready),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_ready       (res_ready),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .phy_rx_data     (phy_rx_data),
    .phy_rx_valid    (phy_rx_valid),
    .phy_dly_code    (phy_dly_code),
    .phy_dly_load    (phy_dly_load),
    .phy_dly_target  (phy_dly_target),
    .phy_vref_code   (phy_vref_code),
    .phy_vref_load   (phy_vref_load),
    .phy_vref_target (phy_vref_target),
    .phy_pat_start   (phy_pat_start),
    .phy_pat_dir     (phy_pat_dir),
    .phy_pat_mode    (phy_pat_mode),
    .phy_pat_seed    (phy_pat_seed),
    .phy_rpr_lane    (phy_rpr_lane),
    .phy_rpr_en      (phy_rpr_en),
    .phy_rpr_load    (phy_rpr_load)
  );

  part_bench #(
    .LANES_PER_CHECKER (1)
  ) u_bench (
    .core_clk        (core_clk),
    .core_srst_n     (core_srst_n),
    .cmd_valid       (cmd_valid),
    .cmd_data        (cmd_data),
    .cmd_ready       (cmd_ready),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_ready       (res_ready),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .phy_rx_data     (phy_rx_data),
    .phy_rx_valid    (phy_rx_valid),
    .phy_dly_code    (phy_dly_code),
    .phy_dly_load    (phy_dly_load),
    .phy_dly_target  (phy_dly_target),
    .phy_vref_code   (phy_vref_code),
    .phy_vref_load   (phy_vref_load),
    .phy_vref_target (phy_vref_target),
    .phy_pat_start   (phy_pat_start),
    .phy_pat_dir     (phy_pat_dir),
    .phy_pat_mode    (phy_pat_mode),
    .phy_pat_seed    (phy_pat_seed),
    .phy_rpr_lane    (phy_rpr_lane),
    .phy_rpr_en      (phy_rpr_en),
    .phy_rpr_load    (phy_rpr_load)
  );

endmodule
