module part_checks (
  input logic          clk,
  input logic          srst_n,
  input logic          cmd_ready,
  input logic          res_valid,
  input logic [2239:0] phy_dly_code,
  input logic [7:0]    phy_dly_load,
  input logic [7:0]    phy_dly_target,
  input logic [47:0]   phy_vref_code,
  input logic [7:0]    phy_vref_load,
  input logic [7:0]    phy_vref_target,
  input logic [7:0]    phy_pat_start,
  input logic [7:0]    phy_pat_dir,
  input logic [1:0]    phy_pat_mode,
  input logic [30:0]   phy_pat_seed,
  input logic [127:0]  phy_rpr_lane,
  input logic [31:0]   phy_rpr_en,
  input logic [7:0]    phy_rpr_load
);

  import part_bench_pkg::fail;

  logic reset_seen;
  logic reset_one;
  logic reset_two;

  initial begin
    reset_seen = 1'b0;
    reset_one = 1'b0;
    reset_two = 1'b0;
  end

  // The partition registers core_srst_n at its pin, so its outputs must be
  // reset from the second cycle after core_srst_n falls: reset_two means it was
  // low in both cycles before the one that is checked.
  always @(posedge clk) begin
    if (reset_two) begin
      if (cmd_ready !== 1'b0)
        fail("cmd_ready not low in reset");
      if (res_valid !== 1'b0)
        fail("res_valid not low in reset");
      if (phy_dly_load !== '0 || phy_vref_load !== '0 || phy_rpr_load !== '0 || phy_pat_start !== '0)
        fail($sformatf("load strobe in reset: dly %b vref %b rpr %b pattern %b", phy_dly_load, phy_vref_load,
                       phy_rpr_load, phy_pat_start));
    end

    if (reset_seen && !reset_one && !reset_two) begin
      if ($isunknown({cmd_ready, res_valid, phy_dly_load, phy_vref_load, phy_rpr_load, phy_pat_start}))
        fail($sformatf("control output unknown: cmd_ready %b res_valid %b dly %b vref %b rpr %b pattern %b",
                       cmd_ready, res_valid, phy_dly_load, phy_vref_load, phy_rpr_load, phy_pat_start));
      for (int c = 0; c < 8; c++) begin
        if (phy_dly_load[c] === 1'b1 && $isunknown({phy_dly_target[c], phy_dly_code[280 * c +: 280]}))
          fail($sformatf("PC %0d delay codes or target unknown at their strobe", c));
        if (phy_vref_load[c] === 1'b1 && $isunknown({phy_vref_target[c], phy_vref_code[6 * c +: 6]}))
          fail($sformatf("PC %0d Vref code or target unknown at its strobe", c));
        if (phy_pat_start[c] === 1'b1 && $isunknown({phy_pat_dir[c], phy_pat_mode, phy_pat_seed}))
          fail($sformatf("PC %0d pattern direction, mode or seed unknown at its start", c));
        if (phy_rpr_load[c] === 1'b1 && $isunknown({phy_rpr_en[4 * c +: 4], phy_rpr_lane[16 * c +: 16]}))
          fail($sformatf("PC %0d repairs unknown at their strobe", c));
      end
    end

    reset_one <= !srst_n;
    reset_two <= reset_one && !srst_n;
    if (!srst_n)
      reset_seen <= 1'b1;
  end

endmodule
