module xcheck_partition_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int CORE_PERIOD = 690;
  localparam int RESET_CYCLES = 32;
  localparam int SETTLE_CYCLES = 16;
  localparam int CHECK_CYCLES = 256;
  localparam int OUTPUTS = 9;

  logic          core_clk = 1'b0;
  logic          core_srst_n = 1'b0;
  logic          cmd_ready;
  logic          res_valid;
  logic [63:0]   res_data;
  logic [15:0]   scan_out;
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
    .cmd_valid       (1'b0),
    .cmd_data        (64'd0),
    .cmd_ready       (cmd_ready),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_ready       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out),
    .phy_rx_data     ('0),
    .phy_rx_valid    (8'd0),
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

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  string names [OUTPUTS] = '{"cmd_ready", "res_valid", "phy_dly_load", "phy_dly_target", "phy_vref_load",
                             "phy_vref_target", "phy_pat_start", "phy_pat_dir", "phy_rpr_load"};
  int unknown [OUTPUTS];
  int checked = 0;
  int failures = 0;

  function automatic bit [OUTPUTS-1:0] unknown_outputs();
    return {$isunknown(phy_rpr_load), $isunknown(phy_pat_dir), $isunknown(phy_pat_start),
            $isunknown(phy_vref_target), $isunknown(phy_vref_load), $isunknown(phy_dly_target),
            $isunknown(phy_dly_load), $isunknown(res_valid), $isunknown(cmd_ready)};
  endfunction

  task automatic check_cycle(string phase);
    bit [OUTPUTS-1:0] seen;
    @(negedge core_clk);
    seen = unknown_outputs();
    checked++;
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (seen[output_index]) begin
        if (unknown[output_index] == 0)
          $error("%s is unknown %s, first at %0t", names[output_index], phase, $time);
        unknown[output_index]++;
        failures++;
      end
    end
  endtask

  initial begin
    // synchronous reset, released just after a rising edge
    repeat (RESET_CYCLES - 8) @(posedge core_clk);
    repeat (8) check_cycle("in reset");
    @(posedge core_clk);
    #(CORE_PERIOD / 4) core_srst_n = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge core_clk);
    repeat (CHECK_CYCLES) check_cycle("after reset");

    for (int output_index = 0; output_index < OUTPUTS; output_index++)
      $display("%s: unknown in %0d of %0d cycles", names[output_index], unknown[output_index], checked);
    $display("xcheck result: trn_partition, %0d outputs, %0d cycles, %0d unknown", OUTPUTS, checked, failures);
    $finish;
  end

endmodule
