module trn_top_checks
  import trn_tb_pkg::*;
(
  input logic          core_clk,
  input logic          cfg_clk,
  input logic          core_rst_n,
  input logic          cfg_rst_n,
  input logic          armed,
  input logic          cfg_rx_valid,
  input logic          cfg_rx_ready,
  input logic          cfg_tx_valid,
  input logic          cfg_tx_ready,
  input logic [31:0]   phy_dly_load,
  input logic [31:0]   phy_dly_target,
  input logic [31:0]   phy_vref_load,
  input logic [31:0]   phy_vref_target,
  input logic [31:0]   phy_pat_start,
  input logic [31:0]   phy_pat_dir,
  input logic [7:0]    phy_pat_mode,
  input logic [123:0]  phy_pat_seed,
  input logic [31:0]   phy_rpr_load
);

  // the strobes stop within this many edges of a core reset (see the PHY model)
  localparam int STROBE_GRACE = 8;
  // the link's ready falls within this many edges of either reset
  localparam int READY_GRACE = 4;

  int core_low_core = 0;
  int core_low_cfg = 0;
  int link_low_cfg = 0;
  int released_cfg = 0;

  // link rule: a word only two cycles after the receiver was ready
  assert property (@(posedge cfg_clk) disable iff (!cfg_rst_n || !armed)
                   cfg_tx_valid |-> $past(cfg_tx_ready, 2))
    else fail("cfg_tx_valid high without cfg_tx_ready two cycles earlier");

  // the bench keeps the same rule as a sender
  assert property (@(posedge cfg_clk) disable iff (!cfg_rst_n || !armed)
                   cfg_rx_valid |-> $past(cfg_rx_ready, 2))
    else fail("the bench sent a request word without permission");

  // no strobe while the core reset holds
  assert property (@(posedge core_clk) disable iff (!armed)
                   core_low_core > STROBE_GRACE |-> (phy_dly_load | phy_vref_load | phy_pat_start
                                                     | phy_rpr_load) == 32'd0)
    else fail("a PHY strobe while core_rst_n is low");

  // no ready while either domain is in reset, nor before both synchronizers have passed it
  assert property (@(posedge cfg_clk) disable iff (!armed)
                   (core_low_cfg > READY_GRACE || link_low_cfg > READY_GRACE
                    || (released_cfg > 0 && released_cfg <= 2)) |-> cfg_rx_ready == 1'b0)
    else fail("cfg_rx_ready high while a reset is asserted or just released");

  always @(posedge core_clk) begin
    core_low_core = core_rst_n ? 0 : core_low_core + 1;
    if (armed && $isunknown({phy_dly_load, phy_vref_load, phy_pat_start, phy_rpr_load}))
      fail("a PHY load strobe is unknown");
    if (armed && (phy_dly_load | phy_vref_load | phy_pat_start) != 32'd0)
      for (int pc = 0; pc < pc_count; pc++) begin
        if (phy_dly_load[pc] === 1'b1 && $isunknown(phy_dly_target[pc]))
          fail($sformatf("PC %0d: phy_dly_target unknown at its load", pc));
        if (phy_vref_load[pc] === 1'b1 && $isunknown(phy_vref_target[pc]))
          fail($sformatf("PC %0d: phy_vref_target unknown at its load", pc));
        if (phy_pat_start[pc] === 1'b1
            && $isunknown({phy_pat_dir[pc], phy_pat_mode[2 * (pc / 8) +: 2],
                           phy_pat_seed[31 * (pc / 8) +: 31]}))
          fail($sformatf("PC %0d: pattern direction, mode or seed unknown at its start", pc));
      end
  end

  always @(posedge cfg_clk) begin
    if (!core_rst_n || !cfg_rst_n)
      released_cfg = 0;
    else if (core_low_cfg > 0 || link_low_cfg > 0 || released_cfg > 0)
      released_cfg++;
    core_low_cfg = core_rst_n ? 0 : core_low_cfg + 1;
    link_low_cfg = cfg_rst_n ? 0 : link_low_cfg + 1;
    if (released_cfg > 16)
      released_cfg = 0;
    if (armed && $isunknown({cfg_rx_ready, cfg_tx_valid}))
      fail("cfg_rx_ready or cfg_tx_valid is unknown");
  end

endmodule
