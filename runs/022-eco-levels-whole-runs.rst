Whole sign-off runs of the ECO levels on the present design
===========================================================

Run 021 built both levels and the kit-update ECO of both from a clean clone
of commit ``5b47b2f`` and made the whole sign-off runs of ``trn_partition``
and ``trn_top``; it made only sign-off's slack and electrical checks of
``trn_partition-eco`` and ``trn_top-eco``. This run makes their whole runs,
in the same clone and build folder, with the same commit, and then ``make
signoff`` from start to end, which keeps the four finished whole runs by
their keys (``scripts/run_key.sh``) and runs the project's own checks, the
ECO's checks with ``eco-ir-spread`` and ``make handoff``. Nothing in the
design, the constraints or the flow changed; the run adds one pending row,
``trn_top-eco:levels``, the ECO level's counterpart of ``trn_top:levels``.

Sign-off
--------

The whole runs went one at a time, in the order that the top's levels check
needs, through ``make signoff``'s own rules and run keys. The partition's
ECO level ran on 4 cores from 17:30 to 18:48 (78 minutes), the top's on 5
cores from 18:48 to 21:36 (168 minutes)::

  SIGNOFF OPEN trn_partition-eco (not signed off): 28 passed; open: size; not applicable: antenna, rebuilt, levels, faults, record
  fail cells: 1.3872e+05 cells (at most 1.05e+05), buffers and ties aside; 70000 planned
  SIGNOFF OPEN trn_top-eco (not signed off): 28 passed; open: ir, levels; not applicable: antenna, rebuilt, faults, record
  fail drop/VDD: 6.3833 % (at most 2), 44.7 mV at u_part1 (511.056, 72.987)
  fail drop/VSS: 6.842 % (at most 2), 47.9 mV at u_part0 (168.48, 72.603)
  fail trn_partition: build/signoff/trn_partition-eco/report.json says OPEN [open: listed at the block's level]

The partition's ECO level fails only the size check, on the same
synthesized netlist as the base level (``trn_partition-eco:size`` in
``signoff/pending``). Its frozen check passed (3,214 changes allowed by
``frozen.except``), and so did drc, lvs, routing, the bench, gate
simulation, coverage and mutants.

The top's ECO level fails the ir check, the fault of the check that runs
014 to 021 found on both top levels (each partition's whole power drawn at
one node at its centre), and the levels check, because the partition's ECO
level is OPEN; the new pending row ``trn_top-eco:levels`` lists it beside
``trn_top:levels``. Its frozen check passed (170 changes allowed), and so did
drc (548 of 2,740 windows), lvs, routing, the constraint audit, the bench,
gate simulation, coverage and mutants. Its worst setup path is the base
level's, in the repair mapper (``op_lane[38]`` to ``sel_span[11]``, +17.7
ps); its worst hold path ends at a scan input of the result intake (+10.1
ps at FF).

``make signoff``
----------------

Once both ECO levels had finished, ``make signoff`` ran in the same clone
and build folder from 21:36 to 22:04 (28 minutes, 8.0 GB at most). Its build
and ECO steps found nothing to do (the ECO configurations were written again
equal by content), it kept all four whole runs by their keys::

  trn_partition-eco: the finished whole run of the same inputs is kept (637af56d65b13c66)
  trn_top-eco: the finished whole run of the same inputs is kept (af8740a3735c3f35)
  trn_partition: the finished whole run of the same inputs is kept (0ffc6df9dd2b290e)
  trn_top: the finished whole run of the same inputs is kept (ac18739203508f3a)

and ran the project's own checks, ``eco-frozen-timing``, ``eco-checks`` and
``make handoff``; it ended with exit status 0. The own checks of the base
databases gave run 021's figures (flat setup +17.8 ps, hold +9.7 ps, top
registers within 14.8 ps of the partitions' at SS and 16.1 ps at FF;
``ir-spread`` 1.42% and 1.76%). On the ECO databases::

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
  PASS flat-timing skew/func/FF: top registers 15.7 ps from the partitions' at worst, limit 30 ps
  PASS flat-timing setup/shift/SS: worst slack 324.1 ps, TNS 0.0 ps, 0 failing endpoints
  PASS flat-timing hold/shift/FF: worst slack 9.8 ps, TNS 0.0 ps, 0 failing endpoints
  PASS scan-shift trn_partition: 16 chains, 33434 flops, 64 bits through each
  PASS scan-shift trn_top: 72 chains, 145212 flops, 64 bits through each
  trn_partition: EQUIVALENT (exit 0)
  trn_top: EQUIVALENT (exit 0)
  PASS vt-share trn_partition: SLVT 10.2% of 166862 cells, limit 25%
  PASS vt-share trn_top: SLVT 7.0% of 61907 cells, limit 25%
  ir-spread: 61911 loaded top instances, 49.1 mW; each trn_partition 138.0 mW over 1400 tiles of 6.0 x 5.4 um
  PASS ir-spread VDD cell: 1.42% (9.9 mV, at most 2.0%) over the top's cells and macros, worst at u_repair_map\/u_macro (552.5, 174.9)
  PASS ir-spread VDD sink: 1.42% (10.0 mV, at most 2.0%) over the partitions' supply straps, worst at ir_sink_u_part2_3720 (905.4, 116.2)
  PASS ir-spread VSS cell: 1.76% (12.3 mV, at most 2.0%) over the top's cells and macros, worst at u_fail_log\/u_macro (812.1, 174.5)
  PASS ir-spread VSS sink: 1.40% (9.8 mV, at most 2.0%) over the partitions' supply straps, worst at ir_sink_u_part1_2323 (562.9, 132.0)
  PASS handoff: 52 views present, 44 text views name none of ...

Sign-off's ir check of the base top, run again alone on the same build
(``--only ir``, 21 minutes), gave the figures of run 021::

  fail drop/VDD: 6.3466 % (at most 2), 44.4 mV at u_part1 (511.056, 72.987)
  fail drop/VSS: 6.8026 % (at most 2), 47.6 mV at u_part0 (168.48, 72.603)

The ECO's ``ir-spread`` is the first on this design: it needs the power of
both ECO levels' whole runs. It gives the base level's figures to the
hundredth, with 138.0 mW a partition against 137.3.

Partition views
---------------

Sign-off's closing notes now say to write a block's timing view for each
corner in a session of its own, since with several corners loaded the fast
view gets the slow clock-to-output and hides hold misses at the top. The
project's abstract step already does so (``flow/partition/abstract.tcl``,
one session a corner, from constraints without driving cells), and the
partition's views of run 021 differ as they should: the first clock-to-output
table of the FF view starts at 200.8 ps, that of the SS view at 341.6 ps.
Nothing was changed.

Before and after
----------------

==========================================  ==============  ==============
ECO level                                   run 020         run 022
==========================================  ==============  ==============
RTL                                         ``4414c5f``     ``7184da0``
partition setup at SS, hold at FF           +11.5, +9.4 ps  +11.8, +9.5 ps
top setup at SS, hold at FF                 +55.6, +10.1    +17.7, +10.1
                                            ps              ps
partition insertion delay, mean at SS       227 ps          220 ps
partition static drop VDD, VSS              0.60%, not      0.63%, 0.69%
                                            kept
top ``ir-spread`` VDD, VSS at its cells     1.51%, 1.72%    1.42%, 1.76%
top at sign-off's ir check VDD, VSS         6.38%, 6.84%    6.38%, 6.84%
power, partition and top                    137.9, 601.6    138.0, 601.3
                                            mW              mW
mutants, partition                          30/30, 17/20    30/30, 17/20
mutants, top                                28/30, 19/20    28/30, 19/20
coverage, partition lines and branches      99.1%, 97.6%    99.1%, 97.6%
coverage, top lines and branches            98.9%, 98.2%    98.9%, 98.2%
partition verdict                           PASS            OPEN (size)
top verdict                                 OPEN (ir)       OPEN (ir,
                                                            levels)
==========================================  ==============  ==============

Run 020's limits set 140,000 and 60,000 cells as ceilings; run 022's are the
planned sizes, as in run 021. Run 020's record did not keep the partition
ECO level's VSS drop.

Unchecked and open
------------------

- No level is signed off. The partition's ECO level is open on size, the
  top's on the ir tool row and on levels, as the base levels are.
- The runs were made on run 021's clean clone and build, not on a new
  clone: the design files are those of ``5b47b2f``, and the later commits
  change only pending rows, documents, run records and
  ``tools/README.rst``.
- The ECO levels' drc ran, as sign-off draws them, on 96 of the partition's
  476 windows and 548 of the top's 2,740.
