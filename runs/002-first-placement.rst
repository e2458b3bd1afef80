First placement of both levels
==============================

The netlists of the first synthesis went through the floorplan, pins, SRAMs,
taps, power grid, scan swap, global placement, scan stitching and repaired
detailed placement. Timing is at SS with ideal clocks and wires estimated from
the placement, in the functional mode. The top is placed around the abstract of
this partition.

Results
-------

=============================  =================  =================
figure                         trn_partition      trn_top
=============================  =================  =================
worst setup slack (ps)         -110.7             +27.3
total negative slack (ps)      -352,609           0
failing registers              1,230              0
worst hold slack (ps)          +20.3              +20.6
instances (taps included)      208,828            49,906
standard-cell area (um2)       28,833             5,509
utilization                    70.1%              70.8%
LVT / RVT / SLVT cells         15.7 / 75.1 /      5.8 / 91.3 /
                               9.2 %              2.9 %
scan chains                    16 of 2,137 to     64 through the
                               2,138 flops        partitions, 7 of
                                                  910 to 993 flops
                                                  on core_clk, 1 on
                                                  cfg_clk
=============================  =================  =================

The top meets its clocks. Its 15,300 PHY port buffers all stand in the south
band, half of them within 0.06 um of their pin's x and none more than 1.2 um
from it. The link, FIFOs and decoder lie at the middle of the north edge and
the sequencer and repair mapper beside them, as the floorplan intends.

Cause
-----

Of the partition's 1,230 failing registers, 1,189 start at ``core_srst_n``.
The port has half the period outside the partition, and the RTL reads it in the
synchronous reset of nearly every register, so the buffer tree to 34,000
registers across 210 um has to fit into the other half:

::

    344.80  344.80 v input external delay
      8.55  353.35 v core_srst_n (in)
     24.13  377.48 v input66/Y (BUFx6f_ASAP7_75t_SL)
     ...    ten repair buffers and inverters ...
     28.00  542.75 v rebuffer16787/Y (BUFx6f_ASAP7_75t_SL)
     61.05  603.80 v _250454_/Y (OA211x2_ASAP7_75t_SL)
     ...
            753.96 v g_pc[5].g_byte[1].g_lane[7].u_search/code[5]/D
           -108.08   slack (VIOLATED)

The other 41 registers fail on logic depth inside the partition, with short
wires:

=======  ===========================================================  =====  ==========
slack    path (start register to end register)                        gates  logic (ps)
=======  ===========================================================  =====  ==========
-110.7   ``g_pc[*].u_pc/fetch_group`` to ``u_pc/req_data``             15     643
-107.7   ``g_pc[*].u_pc/eye_count`` to ``u_pc/figure_width``           23     678
-100.0   ``g_pc[*].u_pc/drain_lane`` to ``u_pc/second``                16     614
-84.5    ``g_byte[*].u_timer/probe_index_q`` to ``u_search/code``      18     500
-75.0    ``u_ctrl/cmd_read_ptr`` to ``u_ctrl/readback``                12     452
-71.6    ``u_search/right_final`` to ``g_pc[*].u_pc/narrowest``        17     522
-63.8    ``g_pc[*].u_pc/req_valid`` to ``u_result0/enable_q``          15     553
-61.6    ``u_ctrl/cmd_read_ptr`` to ``u_ctrl/cmd_count``               12     570
-56.3    ``g_pc[*].u_pc/eye_count`` to ``u_pc/figure_count``           14     586
-35.8    ``g_pc[*].u_pc/req_valid`` to ``u_result*/address_q``         16     557
-31.1    ``g_pc[*].u_bank/slot`` to the SRAM's ``wd_in``               17     514
=======  ===========================================================  =====  ==========

The ``req_data`` path runs through six full adders in a row, and the
``figure_width`` path compares and selects over 23 gates. Repair sized and
rebuilt these cones already (97,587 threshold swaps, 1,667 cones rebuilt), so
the placement cannot close them.

Fix
---

These are RTL changes, asked for through the lead:

- Register ``core_srst_n`` behind its port buffer, as the plan asks of every port,
  and give each PC and the partition control their own registered copy one
  cycle later, so that no reset path is longer than a cycle inside a PC's
  columns.
- Split the eleven groups of paths above with a register stage, or precompute
  their operands a cycle earlier.

No flow setting was changed for this, because the paths are long in logic and
not in wire.

Run on the next partition RTL
-----------------------------

The partition RTL of commit ``bd6590c`` (half-rate build option, search bounds
without incrementers) and the top RTL of the same commit were run through the
same flow unchanged:

=============================  ==================  ==================
figure                         partition, 1bd0374  partition, bd6590c
=============================  ==================  ==================
synthesized cells              184,069             164,197
registers                      34,205              34,030
die (um)                       360.72 x 145.53     350.78 x 141.48
worst setup slack (ps)         -110.7              -133.1
total negative slack (ps)      -352,609            -421,018
failing registers              1,230               1,586
of them from ``core_srst_n``   1,189               1,372
SLVT cells after repair        9.2%                9.3%
=============================  ==================  ==================

The cause is the same. The worst path is again the reset port, and the same
``pc_ctrl`` paths follow (``figure_width`` -113.2 ps, ``req_data`` -104.2 ps,
``second`` -97.9 ps), now with the byte timer's probe registers into the
search units' ``code`` over 21 gates (-99.3 ps). New are the configuration
registers of ``u_ctrl`` (``cfg_threshold``, ``cfg_pat_seed``) read straight
by the 320 search units and the 32 pattern generators across the die, with up
to 160 ps of buffers (-31.9 to -56.7 ps). Those need registered copies in
each PC as well. The top met its clock again (+40.9 ps), and both placed
netlists were proved equal to their RTL with ``scan_en`` held low.

Not checked
-----------

Hold is with ideal clocks and means little before the clock tree. The shift
mode was not timed by the flow. The top's timing rests on the partition's
abstract, whose arcs have ideal clocks. Routing was not attempted.
