First whole sign-off of both levels
===================================

Both levels were built from synthesis to GDS and the partition's abstract on
8 threads, the partition in 6 minutes and the top in 2. The partition RTL is
that of commit ``f6c71c5``, unchanged since, and the top RTL that of commit
``4910bcf`` (the Vref valid bits of fault 20). Sign-off then ran whole on
the partition (148 minutes on 2 cores, about 32 GB at its peak) and on the
top (on 3 cores, with the partition's report of this run, still running after 2 hours 35 minutes when this was written), each with
``--record``, the partition first. The project's own checks ran on the final netlists and parasitics.

Flat timing across the hierarchy
--------------------------------

Flat timing on the layouts of commit ``4c6816a`` had missed setup at SS by
10.6 ps, at 311 ``phy_`` outputs launched by partition registers:

::

  Startpoint: u_part2/g_pc[5].g_byte[0].g_unit[5].u_search/code[5]$_DFFE_PP_
  Endpoint: phy_dly_code[5920] (output port clocked by core_clk)
                 484.40  484.40   clock network delay (propagated)
     ...          39.87  666.34 v u_part2/output1846/Y (BUFx2_ASAP7_75t_L)
                  23.86  690.65 v output10817/Y (BUFx2_ASAP7_75t_L)
                  27.77  718.49 v hold32050/Y (BUFx2_ASAP7_75t_R)
                  28.72  747.26 v hold26888/Y (BUFx2_ASAP7_75t_R)
                  39.16  786.47 v hold31291/Y (BUFx4_ASAP7_75t_R)
                  41.27  827.78 v hold26889/Y (BUFx2_ASAP7_75t_R)
                 413.69 1103.29   clock network delay (propagated)
                         -10.58   slack (VIOLATED)

The top alone, timed through the partition's views, met the same path by
6.5 ps. The difference is the reference of the port budget, the register
nearest the mean clock arrival. Over the top's own registers that mean is
432 ps at SS, and over the partitions' registers as well it is 414 ps, since
they are clocked about 19 ps earlier on average. The four buffers came from
hold repair at global route, which saw these outputs short of hold. After
extraction the same output meets hold at FF by 83 ps alone and by 118 ps
flat, so the buffers are not needed, but they are in place when setup is
judged.

The layout flow now keeps 25 ps more on the top's ``phy_`` outputs, by a
variable that only the flow sets, so the sign-off constraints are unchanged.

========================================  =============  =============
flat timing of the whole block            before         after
========================================  =============  =============
setup at SS, func (ps)                    -10.6          +16.1
failing endpoints                         311            0
hold at FF, func (ps)                     +5.5           +9.9
setup at SS, shift (ps)                   met            +339.9
top registers against partition ones      23.7 / 24.6    33.5 / 24.4
at SS / FF (ps)
top setup at SS / hold at FF, flow (ps)   +10.8 / +9.9   +13.4 / +9.9
========================================  =============  =============

The skew between the top's registers and the partition registers across a
boundary rose to 33.5 ps at SS with the new top RTL, against the 30 ps
allowed. The pair is the command relay's last register
``g_relay[1].u_cmd_relay/out_data[36]`` and the partition register
``u_part1/u_ctrl/cmd_data_q[36]`` that it feeds, and the top's register is
the later one. Setup and hold across every boundary are met. The top's
tree balances the partitions' clock pins and not its boundary registers
against the partitions' inner arrival, so the miss stands in
``signoff/pending``.

The partition
-------------

Every check passed except the static IR drop of VDD:

::

  OPEN  ir           1 of 2 items passed, 4359 s
        fail drop/VDD: 1.0101 % (at most 1), 7.07 mV at clkbuf_leaf_203_core_clk (311.958, 128.79)
  PASS  drc          ... 51463 markers lie in 11 rules that stock blocks break too, and are not judged
  PASS  mutants      29 of 30 caught, 17 of 20 in control
  PASS  gatesim      22 of 23 items passed (the failing item was a pending row)

The 91 pins that drop more than 5 mV lie in one spot at the north-east
corner (x 300 to 320 um, y 105 to 135 um), right of the last SRAM and next
to the north edge, where the clock's leaf buffers draw most. VSS drops 0.90%
at the same place. The rest of the die drops less. The grid there has not
yet been read or mended.

Before this run the gate simulation had failed on two faults of the
partition bench, not of the design: it checked ``scan_out`` low, which the
stitched chains do not give, and judged strobes and the result link before
the first reset had reached the outputs of a netlist started from a random
state. Both were fixed in commit ``7b88afa``, and the same fix went into
the top bench.

=================================  ================
figure (sign-off)                  trn_partition
=================================  ================
synthesized cells                  136,670
registers                          32,620
die (um)                           334.4 x 135.0
setup slack, SS (ps)               +30.3
hold slack, FF (ps)                +10.2
clock arrival at the registers,    227 mean, port skew 19
SS, from a BUFx4 at the port (ps)
power, workload at TT (mW)         134.3
static IR drop, VDD / VSS          1.01% / 0.90%
line and branch coverage           99.0% / 97.3%
=================================  ================

The partition's clocks reach its registers at a mean of 227 ps at SS from
a ``BUFx4`` at its port, against the 200 ps that the plan sets as the
target for its insertion delay. Sign-off sets no limit on it, so it passes
the clocks check, and the miss is listed with the project's own items.

The top
-------

The top's run had passed 20 checks when this record was written, two hours
in, and had failed one (macros finished at 2 hours 12 minutes). Its audit of the constraints (sdc, constrained,
exceptions), drc, routing, clocks, levels and record were still running, so
they are not judged here and no figures of the top are in
``runs/signoff.csv`` yet.

::

  PASS  equiv, rtl, structure, size, design, lock
  PASS  coverage     3 of 3 items passed
  PASS  bench        7 of 7 items passed
  PASS  gatesim      6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  power        4 of 4 items passed (each trn_partition counts with the 134.3 mW of its own run)
  PASS  placement, grid, crossings, parasitics, electrical, corners, macros
  PASS  slack        42 of 42 items passed
  PASS  mutants      26 of 30 caught, 19 of 20 in control
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 18.3 % (at most 2), 128 mV at u_part1 (511.056, 72.987)
        fail drop/VSS: 15.056 % (at most 2), 105 mV at u_part0 (168.48, 72.603)

The worst nodes are the supply nodes of the four partitions, where each
copy's 134 mW is drawn. Among the top's own cells the drop is worst in the
5 um south band under the partitions (up to 14.1% on VDD and 10.2% on VSS,
5.7% on average), next in the 48 um north band (up to 8.7%, 2.8% on
average), and about 1.5% in the channels between the partitions. Each bump
feeds one 1.6 um point of its M9 strap, and the partitions' current reaches
their M6 pins through the top's M7 straps. The grid of the top is to be
reworked from this map: wider source areas under the bumps, and more
M7-to-M6 connection to the partitions and into the bands.

=================================  ================
figure (sign-off)                  trn_top
=================================  ================
synthesized cells, own             27,898
registers, own                     11,377
die (um)                           1,364.7 x 196.8
core (um)                          1,362.1 x 194.7
setup slack, SS, func (ps)         +39.8
hold slack, FF, func (ps)          +9.8
setup slack, SS, shift (ps)        +357.2
static IR drop, VDD / VSS          18.3% / 15.1%
line and branch coverage           98.5% / 96.8%
=================================  ================

Not checked
-----------

Figures that touch the SRAMs rest on their typical views. LVS traced the
metal and vias of each GDS to the cells' pins, since the kit has no LVS deck
for ASAP7, and the SRAMs have no layout. The kit has no antenna rules. The
drc deck ran on 96 of the partition's 476 windows, as sign-off draws them.
