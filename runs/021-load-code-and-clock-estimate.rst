LOAD_CODE mend, top clock estimate, planned size and CI gates
=============================================================

Four changes went into one new layout of both levels, built from a clean
clone of commit ``5b47b2f`` with an empty build folder and then signed off
level by level.

- The partition put every ``LOAD_CODE`` at the head of its command queue on
  the lanes' bus, whatever the state of the command's PC, and ``pc_ctrl``
  loads its lanes from every bus word addressed to it. A ``LOAD_CODE`` sent
  to the partition's port for a probing PC therefore replaced the search's
  codes, and the run's edges, centers and results were wrong (Chittoor-TRN
  interface, Partition commands, says that the partition ignores it). The
  load now also needs the PC idle (``7184da0``). The bench did not see the
  fault: its one burst of commands for a training PC fell in the coarse
  scan, where the next edge search overwrote the codes, and no check looked
  at the codes of each probe load. The bench's PHY model now works out every
  probe load's codes from the search rules and the errors it injected, in
  every test at both rates, and the loads test sends four bursts of every
  command kind to PC 0 while it trains. On the RTL before the mend the
  loads test fails at both rates, and sign-off's bench check on a copy of
  the tree with that RTL failed with 14 of 15 items passed::

    ERROR 979000: PC 0 direction 0 step 0 probe 3 loads code 34 on lane 0, the search gives 64 (37 lanes differ)
    ERROR 5243000: PC 0 direction 0 lane 0 final code 55, expected 57
    BENCH FAIL: 64 errors

- The top's tree stage set its clock wire estimate on M5 (1.93e-2 per um)
  while the tree is routed on M6 and M7 (1.19e-2 and 1.25e-2). It now names
  M6 and M7 (``f1abc18``). The change does not alter the layout: the top
  built again from the same commit with the M5 line gave a ``final.def``
  equal by content, with the same partition clock pin arrivals in every
  round of the tree stage, because the layout tool prices a clock trunk by
  its routing layers and not by that estimate (its log says so, and
  ``tools/README.rst`` quotes it). Every change of the top's figures below
  therefore comes from the partition's new layout: the top's synthesis
  reads the partition's abstract timing, and gave 28,407 cells against
  27,925 (sign-off's count).
- The locked limits now hold the planned sizes, 70,000 cells a partition
  and 30,000 at the top, which sign-off's size check allows up to 1.5
  times. The partition's 138,717 cells (as the check counts them, buffers
  and ties aside) miss 105,000, and the miss stands in ``signoff/pending``
  for both partition levels with its cause. The top's own 28,397 are within
  45,000.
- CI gained a routing gate (nets without wires and the router's last
  violation report, ``.ci/routing.tcl``) and hold at FF in both modes at
  both levels, each against ``signoff/pending``, and steps that run each
  new gate on a bad input: the partition's DEF with the wires of one net
  left out, a router report with one short, and the partition's
  constraints with a 200 ps hold uncertainty (-182.3 ps). Sign-off's own
  routing check took 16 minutes on the partition alone (965 s, 4 cores),
  too long for CI, so the gate reads the router's counts and the DEF and
  does not see a net that has wires but misses a pin.

Build
-----

On the clean clone ``make gds-partition gds-top abstract-partition`` took 7
minutes and ``make eco-kit eco-counts eco-signoff-config eco-partition
eco-abstract eco-top`` 4 minutes 23 seconds. Both levels' ``final.def`` and
the partition's ``synth.v`` are equal by content to those of a build of the
same files in the working folder, and ``make eco-signoff-config`` rewrote
both ECO configurations equal to the committed ones.

The partition synthesized to 138,894 cells with 33,434 registers (137,845
in run 020); the synthesis's own estimate meets the clock with 0 ps to
spare. At the top's tree stage the loop that buffers early partition clock
pins took three rounds::

  partition clock pins, round 0: {u_part0/core_clk 284.474640} {u_part1/core_clk 252.573029} {u_part2/core_clk 252.470505} {u_part3/core_clk 282.093933}
  partition clock pins, round 2: {u_part0/core_clk 284.474640} {u_part1/core_clk 278.924591} {u_part2/core_clk 278.946411} {u_part3/core_clk 282.093933}

The kit-update ECO split 3,213 FAx1 in the partition (3,277 in run 020) and
170 at the top (158); no XOR2xp5 or XNOR2xp5 was used. The layout tool's
final timing: partition setup +5.5 ps at SS and hold +9.8 ps at FF, top
+4.7 and +10.2 ps.

The project's own checks
------------------------

With the final databases as ``make signoff`` gives them::

  PASS xcheck trn_partition: 9 control outputs known in all 264 cycles checked
  PASS xcheck trn_top: 9 control outputs known in all 264 cycles checked
  PASS vt-share trn_partition: SLVT 10.2% of 160482 cells, limit 25%
  PASS vt-share trn_top: SLVT 7.0% of 61573 cells, limit 25%
  PASS scan-shift trn_partition: 16 chains, 33434 flops, 64 bits through each
  PASS scan-shift trn_top: 72 chains, 145212 flops, 64 bits through each
  PASS flat-timing setup/func/SS: worst slack 17.8 ps, TNS 0.0 ps, 0 failing endpoints
  PASS flat-timing skew/func/SS: top registers 14.8 ps from the partitions' at worst, limit 30 ps
  PASS flat-timing hold/func/FF: worst slack 9.7 ps, TNS 0.0 ps, 0 failing endpoints
  PASS flat-timing skew/func/FF: top registers 16.1 ps from the partitions' at worst, limit 30 ps
  PASS flat-timing setup/shift/SS: worst slack 327.0 ps, TNS 0.0 ps, 0 failing endpoints

On the ECO databases (``make eco-frozen-timing`` and ``make eco-checks``
without ``eco-ir-spread``, which needs the power of the ECO levels' whole
runs)::

  eco-timing trn_partition-frozen SS: setup worst 16.2 ps, TNS 0.0 ps, 0 failing endpoints (parasitics rcx_eco.rules)
  eco-timing trn_partition-frozen FF: hold worst 9.8 ps, TNS 0.0 ps, 0 failing endpoints (parasitics rcx_eco.rules)
  eco-timing trn_top-frozen SS: setup worst 12.6 ps, TNS 0.0 ps, 0 failing endpoints (parasitics rcx_eco.rules)
  eco-timing trn_top-frozen FF: hold worst 10.2 ps, TNS 0.0 ps, 0 failing endpoints (parasitics rcx_eco.rules)
  PASS banned-cells trn_partition: no banned instance
  PASS banned-cells trn_top: no banned instance
  PASS eco-changes trn_partition: 3 instances changed beyond the banned replacements, limit 6419 (4% of 160492)
  PASS eco-macros trn_partition: 10 macros at their frozen places and orientations
  PASS eco-changes trn_top: 18 instances changed beyond the banned replacements, limit 2463 (4% of 61581)
  PASS eco-macros trn_top: 8 macros at their frozen places and orientations
  PASS flat-timing setup/func/SS: worst slack 5.5 ps, TNS 0.0 ps, 0 failing endpoints
  PASS flat-timing skew/func/SS: top registers 17.6 ps from the partitions' at worst, limit 30 ps
  PASS flat-timing hold/func/FF: worst slack 9.8 ps, TNS 0.0 ps, 0 failing endpoints
  PASS scan-shift trn_partition: 16 chains, 33434 flops, 64 bits through each
  PASS scan-shift trn_top: 72 chains, 145212 flops, 64 bits through each
  PASS vt-share trn_partition: SLVT 10.2% of 166862 cells, limit 25%
  PASS vt-share trn_top: SLVT 7.0% of 61907 cells, limit 25%

``make eco-equivalence`` proved both ECO netlists equal to the RTL
(``trn_partition: EQUIVALENT (exit 0)``, ``trn_top: EQUIVALENT (exit 0)``).

Sign-off
--------

The whole runs went one at a time on the clean clone, in the order that
the top's levels check needs, with the same commands and run keys as ``make
signoff``. The partition's ran on 4 cores from 12:22 to 13:42 (79 minutes),
the top's on 5 cores from 13:42 to 16:51 (189 minutes); beside them ran CI
on a clean clone of ``0f3da0b`` (27 passed, 0 failed, 32 minutes), sign-off's
slack and electrical checks of both ECO levels, the project's checks above,
``make handoff`` (52 views, the hand-off check passed) and, once the top's
power was written, ``ir-spread``::

  SIGNOFF OPEN trn_partition (not signed off): 27 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record
  fail cells: 1.3872e+05 cells (at most 1.05e+05), buffers and ties aside; 70000 planned
  SIGNOFF OPEN trn_top (not signed off): 27 passed; open: ir, levels; not applicable: frozen, antenna, rebuilt, faults, record
  fail drop/VDD: 6.3466 % (at most 2), 44.4 mV at u_part1 (511.056, 72.987)
  fail trn_partition: build/signoff/trn_partition/report.json says OPEN [open: listed at the block's level]
  PASS ir-spread VDD cell: 1.42% (9.9 mV, at most 2.0%) over the top's cells and macros, worst at u_repair_map\/u_macro (552.5, 174.9)
  PASS ir-spread VSS cell: 1.76% (12.3 mV, at most 2.0%) over the top's cells and macros, worst at u_fail_log\/u_macro (812.1, 174.5)

The top's levels check is open because the partition's run is OPEN, and
sign-off carries the partition's pending size row to the top. The top's
ir row is the fault of the check that runs 014 to 020 found.

Sign-off's slack and electrical checks alone on the ECO levels gave setup
+11.8 ps and hold +9.5 ps in the partition and +17.7 and +10.1 ps at the
top; both passed the electrical check.

The top's setup margin fell from +59.5 ps to +22.8 ps. Its worst path now
runs inside the repair mapper, from ``op_lane[38]`` to ``sel_span[11]``,
whose capture register is clocked 60 to 70 ps before the launch register
and whose data passes four hold buffers. The same paths timed with the
flow's extraction gave +55.4 ps and +18.1 ps for the two builds, and the
build with the M5 estimate gave +18.1 ps as well, so the drop comes with the
new partition abstract and the top's new synthesis, not with the estimate.

Before and after
----------------

==========================================  ==============  ==============
figure                                      run 020         run 021
==========================================  ==============  ==============
partition synthesized cells (sign-off)      137,835         138,884
top's own synthesized cells (sign-off)      27,925          28,407
partition setup at SS, hold at FF           +26.1, +9.6 ps  +27.2, +9.6 ps
top setup at SS, hold at FF                 +59.5, +10.0    +22.8, +10.0
                                            ps              ps
flat setup at SS, hold at FF                +20.1, +9.7 ps  +17.8, +9.7 ps
top registers from the partitions', SS      23.6 ps         14.8 ps
partition insertion delay, mean at SS       223 ps          215 ps
partition static drop VDD, VSS             0.59%, 0.50%    0.62%, 0.68%
top ``ir-spread`` VDD, VSS at its cells     1.51%, 1.72%    1.42%, 1.76%
top at sign-off's ir check VDD, VSS         6.34%, 6.80%    6.35%, 6.80%
power, partition and top                    137.1, 598.3    137.3, 598.0
                                            mW              mW
mutants, partition                          30/30, 17/20    30/30, 17/20
mutants, top                                28/30, 19/20    28/30, 19/20
coverage, partition lines and branches      99.1%, 97.6%    99.1%, 97.6%
coverage, top lines and branches            98.9%, 98.2%    98.9%, 98.2%
ECO FAx1 split, partition and top           3,277, 158      3,213, 170
ECO changes beyond the replacements         12, 9           3, 18
ECO setup at SS, partition and top          +11.5, +55.6    +11.8, +17.7
                                            ps              ps
ECO flat setup at SS                        +5.2 ps         +5.5 ps
partition verdict                           PASS            OPEN (size)
top verdict                                 OPEN (ir)       OPEN (ir,
                                                            levels)
==========================================  ==============  ==============

Run 020's limits set 140,000 and 60,000 cells as ceilings, so its size
check passed; run 021's are the planned sizes.

Unchecked and open
------------------

- The ECO levels' whole runs were not made on this design: they take about
  4 hours after the top's, more than the session had. Their verdicts, power,
  IR drop, mutants, DRC and LVS, and the ECO's ``ir-spread``, which needs
  their power, stand as release 1.0's (run 020) until they are made. The
  partition's ECO level started after the top's whole run and was stopped
  with the session.
- ``make signoff`` itself did not run from start to end: the levels ran one
  by one through its rules, ``make handoff`` and the own checks by their
  own targets (the own checks on a build equal by content to the clone's).
- The partition's size miss is listed, not mended (``signoff/pending``).
- The routing gate in CI does not see a net that has wires but misses a
  pin; sign-off's routing check, which passed at both levels, does.
- The test's model takes step 0's start codes of a run from the trained
  centers as loaded, because the bench cannot know result bank 1's centers,
  so that step's start probe is not checked in a retrain.
