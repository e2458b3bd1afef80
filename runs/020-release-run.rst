Release run: make signoff from a clean checkout
================================================

``make signoff`` ran on a clean clone of commit ``ebdd4ab``, release 1.0,
with an empty build folder and the locked limits beside it. It builds both
levels to GDS, the kit-update ECO of both levels, then sign-off whole on the
four configurations one at a time, then the project's own checks before and
after the ECO and the hand-off views. That needs about 9 hours on this
machine, more than one working session, and the run went on over three
sessions and two machines of the same kind:

- first machine, first session: the build, the whole runs of both ECO
  levels and of the partition, and the start of the top's whole run, which
  the end of the session stopped;
- first machine, second session: ``make signoff`` in the same folder kept
  the three finished whole runs by their keys and started the top's again;
  the machine was shut down before it ended, and the build folder was lost
  with it;
- second machine, third session: the same commit, cloned again with an
  empty build folder, built again, with the partition's whole run, the
  top's, the project's own checks before and after the ECO and the hand-off
  views. The ECO levels' whole runs were not repeated there (below).

Every level and every step of ``make signoff`` therefore ran to its end at
least once on commit ``ebdd4ab``, but not in one unbroken make on one
machine; the ECO's ``ir-spread`` ran as the check with ``make
eco-ir-spread``'s paths, not through that target.

First machine
-------------

Before this start
~~~~~~~~~~~~~~~~~

A first start at commit ``fb9c75f``, the commit that made ``make signoff``
resumable, ran at 07:19 and was stopped at 07:31 during the partition ECO
level's whole run, to take a bench change first. Its build gave databases
equal by content (SHA-256) to those of the working build of runs 015 and
019: both levels' ``final.odb``, the top's ``final.def``, both ECO
``final.odb`` files and the partition's ECO timing views. The GDS files
differ only by the time stamp in their headers.

The bench change (commit ``ebdd4ab``) answers the last listed miss of run
019. Sign-off's survivor at ``pc_ctrl.sv:681`` is the spare-width register
of byte 3 of PC 7 alone (synthesis splits the array by byte), while the
hand-made copy of run 019 changed the RTL line, and so every byte of every
PC. The figure run repairs only byte 1, so it could not see byte 3. Four
more figure runs on PC 7 now repair every byte with its spare and make one
byte's spare the narrowest in turn, so the SUMMARY's width shows each byte's
spare width. Run on sign-off's mutant bench with that mutant switched on,
the fourth of them fails (width 61 where the RESULT words give 21), and a
partial sign-off run of the design, bench and mutants checks with the change
gave all 30 of 30 and 17 of 20 control mutants in the partition. The
partition's bench runs take 52 to 56 s together, over the 40 s that sign-off
advises; it notes this and judges nothing by it.

CI ran on a clean clone of ``ebdd4ab`` beside the build and the first 30
minutes of the first whole run: 19 passed, 0 failed, in 31 minutes. Its
bench checks give the partition 100% of 30 and 85% of 20 control mutants,
and the top 93.3% (28 of 30) and 95% (19 of 20). Survivors: the partition's
``pc_ctrl.sv`` 713 and 769 (twice), the top's ``link_relay.sv:104``,
``clock_gate.sv:8`` and ``result_intake.sv:183``, each with the reason given
in run 019.

Build
~~~~~

Synthesis, layout and GDS of both levels, the partition's abstract and the
ECO of both levels took 10 minutes 51 seconds, from 07:31:43 to 07:42:34,
with the CI run beside it.

The partition's ECO level
~~~~~~~~~~~~~~~~~~~~~~~~~

Whole run on 4 cores, 07:42:34 to 09:01:09 (79 minutes):

::

  PASS  slack        36 of 36 items passed, 1486 s
  PASS  ir           2 of 2 items passed, 2408 s
  PASS  routing      6 of 6 items passed, 3388 s
  PASS  gatesim      24 of 24 items passed, 3755 s
  PASS  sdc          20 of 20 items passed, 4026 s
  PASS  drc          3 of 3 items passed, 4368 s
  PASS  mutants      2 of 2 items passed, 4696 s
  SIGNOFF PASS trn_partition-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Setup +11.5 ps at SS, hold +9.4 ps at FF, static drop 0.60% of VDD, power
137.94 mW, mean clock arrival 227 ps at SS, coverage 99.1% of lines and
97.6% of branches, mutants 30 of 30 and 17 of 20 (survivors ``pc_ctrl.sv``
713 and 769 twice). The recorded figures equal those of run 018, so
``runs/signoff.csv`` did not change.

The lock check had nothing to compare: the locked limits were not placed
beside the release checkout before it started, and the check says N/A in
that case. They were placed there at 09:08, and ``signoff lock`` in the
release checkout then gave LOCK PASS (0 of 2 locked files missing or
changed); CI's lock check on the same commit passed as well. This whole run
was not repeated for it.

The top's ECO level
~~~~~~~~~~~~~~~~~~~

Its whole run started at 09:01:15, found no locked limits either (lock
N/A), and was stopped at 09:11 once they were in place. ``make signoff`` run
again in the same folder built nothing, kept the partition ECO level's run
by its key (``94d780c65bd24bfd``), and started the top's ECO level again at
09:11:24 on 5 cores, which compared the lock (PASS).

The run ended at 11:55:46 (164 minutes) and gives SIGNOFF OPEN with only
the ir item open, which ``signoff/pending`` lists as a fault of the check:

::

  PASS  frozen       6 of 6 items passed, 292 s
  PASS  mutants      3 of 3 items passed, 2635 s
  PASS  slack        42 of 42 items passed, 3434 s
  OPEN  ir           0 of 2 items passed, 3658 s
        fail drop/VDD: 6.3784 % (at most 2), 44.6 mV at u_part1 (511.056, 72.987)
        fail drop/VSS: 6.8381 % (at most 2), 47.9 mV at u_part0 (168.48, 72.603)
  PASS  drc          3 of 3 items passed, 5390 s
  PASS  sdc          21 of 21 items passed, 9456 s
  PASS  routing      6 of 6 items passed, 9836 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF OPEN trn_top-eco (not signed off): 29 passed; open: ir

This is the first whole run of the top's ECO level. Setup +55.6 ps at SS,
hold +10.1 ps at FF (as in the partial runs of run 018), power 601.6 mW,
coverage 98.9% of lines and 98.2% of branches, mutants 28 of 30 and 19 of
20. The levels check read the partition ECO level's PASS of this run. The ir
figure is sign-off's model with each partition's 137.9 mW at one node, 6.38%
of VDD and 6.84% of VSS; the pending row now gives these figures in place of
"not yet measured" (a later commit than ``ebdd4ab``, which only rewords the
row). The project's ``ir-spread`` on the ECO databases, with the power of
these two whole runs (``make -f scripts/checks.mk ir-spread`` with the
paths of ``make eco-ir-spread``, run from the working build, whose
databases equal the release build's), passes:

::

  PASS ir-spread VDD cell: 1.51% (10.5 mV, at most 2.0%) over the top's cells and macros
  PASS ir-spread VDD sink: 1.42% (10.0 mV, at most 2.0%) over the partitions' supply straps
  PASS ir-spread VSS cell: 1.72% (12.0 mV, at most 2.0%) over the top's cells and macros
  PASS ir-spread VSS sink: 1.39% (9.8 mV, at most 2.0%) over the partitions' supply straps

The partition
~~~~~~~~~~~~~

Whole run on 4 cores, 11:55:50 to 13:08:53 (73 minutes), lock compared:
SIGNOFF PASS trn_partition, 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record. Setup +26.1 ps, hold +9.6 ps, static drop
0.59%, power 137.15 mW, mean clock arrival 223 ps at SS (the pending
insertion row), coverage 99.1% and 97.6%, mutants 30 of 30 and 17 of 20.
The top's whole run started at 13:08:56.


The top's run stopped twice
---------------------------

The end of the first session stopped the top's whole run. ``make signoff``
run again in the same folder at 15:09:05 in the next session built nothing,
kept the whole runs of the partition ECO level (key ``94d780c65bd24bfd``),
the top's ECO level (``0887c64602727547``) and the partition
(``3f325e563d3ebcc7``), and started the top's at 15:10:47 (key
``b761c05998f21c57``). At 18:16 its log showed lock, size, structure,
design, equiv, coverage, bench, crossings, gatesim, placement, electrical,
slack (42 of 42 items), corners, drc, sdc (21 of 21) and macros passed, and
ir open at 10,845 s, as in run 019; routing and levels had not reported. The
machine was then shut down, which ended the run, and its build folder and
logs went with it, so no figure of that run is kept here.

Second machine
--------------

A new machine of the same kind, with none of the first one's files, took a new
clone of ``ebdd4ab`` with the locked limits beside it. The keys of the whole
runs were lost with the first build folder, so ``make signoff`` would have
repeated both ECO levels' whole runs (about 4 hours) before the top's. The
rest was run with the commands that its ``signoff`` target runs: the build
targets, then the partition's whole run (whose report the top's power and
levels checks read) and the top's, one after the other; beside them, in
place of after them, the project's checks with the final databases' paths,
``eco-frozen-timing``, ``eco-checks`` and ``handoff``. The ECO levels' whole runs and their figures
are those of the first machine above.

Build
~~~~~

``make gds-partition gds-top abstract-partition`` took 6 minutes 52 seconds
(largest process 3.5 GB), from 18:31:13 to 18:38, and ``make eco-kit
eco-counts eco-signoff-config eco-partition eco-abstract eco-top`` 4 minutes
33 seconds (4.3 GB), ending at 18:42:37. The ECO gave the figures of run
018 and of the first machine: 3,277 FAx1 split in the partition (2,189 L,
523 R, 565 SL) and 158 at the top, the partition's final setup +5.2 ps at SS
and hold +9.6 ps at FF, the top's +8.3 and +10.3 ps (the layout tool's
timing), and ``make eco-signoff-config`` left both ECO configurations
unchanged. The partition's whole run below gives figures equal to the first
machine's: ``runs/signoff.csv``, which its ``--record`` writes, did not
change. The two builds' files were not compared by
content, because the first machine's were lost.

The project's own checks
~~~~~~~~~~~~~~~~~~~~~~~~

Beside the partition's whole run, ``make -f scripts/checks.mk xcheck
vt-share scan-shift flat-timing`` with the final databases (as ``make
signoff`` gives them) took 5 minutes; ``make eco-frozen-timing`` 2;
``make eco-checks`` without ``eco-ir-spread``, which needs the power of the
ECO levels' whole runs, 7; and ``make handoff`` 3. The machine peaked at
24.5 GB while they ran.

::

  PASS xcheck trn_partition: 9 control outputs known in all 264 cycles checked
  PASS xcheck trn_top: 9 control outputs known in all 264 cycles checked
  PASS vt-share trn_partition: SLVT 10.5% of 159966 cells, limit 25%
  PASS vt-share trn_top: SLVT 7.0% of 63943 cells, limit 25%
  PASS scan-shift trn_partition: 16 chains, 33434 flops, 64 bits through each
  PASS scan-shift trn_top: 72 chains, 145212 flops, 64 bits through each
  PASS flat-timing setup/func/SS: worst slack 20.1 ps, TNS 0.0 ps, 0 failing endpoints
  PASS flat-timing skew/func/SS: top registers 23.6 ps from the partitions' at worst, limit 30 ps
  PASS flat-timing hold/func/FF: worst slack 9.7 ps, TNS 0.0 ps, 0 failing endpoints
  PASS flat-timing skew/func/FF: top registers 16.2 ps from the partitions' at worst, limit 30 ps
  PASS flat-timing setup/shift/SS: worst slack 295.3 ps, TNS 0.0 ps, 0 failing endpoints
  PASS flat-timing hold/shift/FF: worst slack 9.7 ps, TNS 0.0 ps, 0 failing endpoints

The flat timing at SS puts the top's own registers 389.0 to 473.7 ps after
the ``core_clk`` port, the partitions' registers 391.8 to 486.7 ps and their
clock pins 220.6 to 285.1 ps; each chain of the partition has 2,089 or 2,090
flops, the top's ``core_clk`` chains 1,508 or 1,509 and its ``cfg_clk``
chain 914. Every figure equals run 019's.

::

  eco-timing trn_partition-frozen SS: setup worst 16.8 ps, TNS 0.0 ps, 0 failing endpoints (parasitics rcx_eco.rules)
  eco-timing trn_partition-frozen FF: hold worst 9.6 ps, TNS 0.0 ps, 0 failing endpoints (parasitics rcx_eco.rules)
  eco-timing trn_top-frozen SS: setup worst 34.9 ps, TNS 0.0 ps, 0 failing endpoints (parasitics rcx_eco.rules)
  eco-timing trn_top-frozen FF: hold worst 10.3 ps, TNS 0.0 ps, 0 failing endpoints (parasitics rcx_eco.rules)
  PASS banned-cells trn_partition: no banned instance
  PASS banned-cells trn_top: no banned instance
  PASS eco-changes trn_partition: 12 instances changed beyond the banned replacements, limit 6399 (4% of 159976)
  PASS eco-macros trn_partition: 10 macros at their frozen places and orientations
  PASS eco-changes trn_top: 9 instances changed beyond the banned replacements, limit 2558 (4% of 63951)
  PASS eco-macros trn_top: 8 macros at their frozen places and orientations
  PASS flat-timing setup/func/SS: worst slack 5.2 ps, TNS 0.0 ps, 0 failing endpoints
  PASS flat-timing skew/func/SS: top registers 26.5 ps from the partitions' at worst, limit 30 ps
  PASS flat-timing hold/func/FF: worst slack 9.6 ps, TNS 0.0 ps, 0 failing endpoints
  PASS flat-timing skew/func/FF: top registers 18.3 ps from the partitions' at worst, limit 30 ps
  PASS flat-timing setup/shift/SS: worst slack 292.1 ps, TNS 0.0 ps, 0 failing endpoints
  PASS flat-timing hold/shift/FF: worst slack 9.6 ps, TNS 0.0 ps, 0 failing endpoints
  PASS scan-shift trn_partition: 16 chains, 33434 flops, 64 bits through each
  PASS scan-shift trn_top: 72 chains, 145212 flops, 64 bits through each
  trn_partition: EQUIVALENT (exit 0)
  trn_top: EQUIVALENT (exit 0)
  PASS vt-share trn_partition: SLVT 10.7% of 166490 cells, limit 25%
  PASS vt-share trn_top: SLVT 7.0% of 64248 cells, limit 25%

These equal run 018's. The hand-off check passed as well: 52 views
present, and none of the 44 text views names a folder of the installed
flow, kit or tools. ``build/handoff/MANIFEST.sha256`` lists the 52 views, 13
for each level before and after the ECO.

The base level's ``ir-spread`` reads the power of the top's whole run, so
it ran once that run's power check had passed (``make -f scripts/checks.mk
ir-spread``, 11 minutes beside the top's run):

::

  ir-spread: 63947 loaded top instances, 49.7 mW; each trn_partition 137.1 mW over 1400 tiles of 6.0 x 5.4 um
  PASS ir-spread VDD cell: 1.51% (10.5 mV, at most 2.0%) over the top's cells and macros, worst at u_repair_map\/u_macro (553.1, 174.9)
  PASS ir-spread VDD sink: 1.42% (10.0 mV, at most 2.0%) over the partitions' supply straps, worst at ir_sink_u_part2_3720 (905.4, 116.2)
  PASS ir-spread VSS cell: 1.72% (12.0 mV, at most 2.0%) over the top's cells and macros, worst at u_repair_map\/u_macro (553.1, 174.5)
  PASS ir-spread VSS sink: 1.39% (9.8 mV, at most 2.0%) over the partitions' supply straps, worst at ir_sink_u_part1_2323 (562.9, 132.0)

These are run 019's figures.

For the ECO's ``ir-spread``, sign-off's power check ran alone on each ECO
level in partial runs with their own output folders, as in run 019: the
partition's ECO draws 137.94 mW, as in its whole run on the first machine,
and the top's partial run gives the top's own cells 49.9 mW (a partial run
counts the partitions at 0 mW). With the check's run folders pointed at
them:

::

  ir-spread: 64252 loaded top instances, 49.9 mW; each trn_partition 137.9 mW over 1400 tiles of 6.0 x 5.4 um
  PASS ir-spread VDD cell: 1.51% (10.5 mV, at most 2.0%) over the top's cells and macros, worst at u_repair_map\/u_macro (553.1, 174.9)
  PASS ir-spread VDD sink: 1.42% (10.0 mV, at most 2.0%) over the partitions' supply straps, worst at ir_sink_u_part2_3720 (905.4, 116.2)
  PASS ir-spread VSS cell: 1.72% (12.0 mV, at most 2.0%) over the top's cells and macros, worst at u_repair_map\/u_macro (553.1, 174.5)
  PASS ir-spread VSS sink: 1.39% (9.8 mV, at most 2.0%) over the partitions' supply straps, worst at ir_sink_u_part1_2323 (562.9, 132.0)

The same figures as on the first machine, where the check read the ECO
levels' whole runs.

The partition
~~~~~~~~~~~~~

Whole run on 4 cores, 18:45:12 to 20:14:18 (89 minutes, beside the checks
above and the ECO's power runs; the machine peaked at 32.5 GB), lock
compared:

::

  PASS  gatesim      24 of 24 items passed, 4646 s
  PASS  drc          3 of 3 items passed, 5009 s
  PASS  mutants      2 of 2 items passed, 5328 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS trn_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +26.1 ps at SS, hold +9.6 ps at FF, static drop 0.59% of VDD, power
137.15 mW, mean clock arrival 223 ps at SS, coverage 99.1% of lines and
97.6% of branches, mutants 30 of 30 and 17 of 20: the first machine's
figures, and ``runs/signoff.csv`` did not change.

The top
~~~~~~~

Whole run on 5 cores, 20:14:22 to 23:38:46 (204 minutes; the machine
peaked at 36.2 GB, with the base ``ir-spread`` beside it), lock compared,
with the partition's report of the run above:

::

  PASS  mutants      3 of 3 items passed, 3662 s
  PASS  drc          3 of 3 items passed, 6692 s
  PASS  power        4 of 4 items passed, 7062 s
  PASS  sdc          21 of 21 items passed, 10887 s
  OPEN  ir           0 of 2 items passed, 11879 s
        fail drop/VDD: 6.3416 % (at most 2), 44.4 mV at u_part1 (511.056, 72.987) [open: tool: ...]
        fail drop/VSS: 6.7986 % (at most 2), 47.6 mV at u_part0 (168.48, 72.603) [open: tool: ...]
  PASS  routing      6 of 6 items passed, 12243 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF OPEN trn_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The top passes every check but the static IR drop, which ``signoff/pending``
lists as a fault of the check, with the figures of run 019: setup +59.5 ps
at SS, hold +10.0 ps at FF, power 598.28 mW, 78,096 timed endpoints, and
the sdc audit's 21 items. This is the fifth try of the ir row with sign-off
1.6d (runs 014, 017, 019, the stopped run above and this one), with the same
result. Coverage is 98.9% of lines and 98.2% of branches, and the mutants
caught 28 of 30 (93.3%) and 19 of 20 (95%), against run 019's 26 of 30 and
97.9% of branches: the survivors are ``link_relay.sv:104``,
``clock_gate.sv:8`` and ``result_intake.sv:183``, the three of the CI runs
of ``ebdd4ab``. The levels check read the partition's PASS of this machine.
``runs/signoff.csv`` did not change.

The partition's area at freeze
------------------------------

The specification sizes the partition's outline from the synthesized cell
area at RTL freeze, 20,489.0 um2, which no run record gave. A clone of
commit ``71e53fc`` (the partition RTL of ``f6c71c5``, the commit that fixed
the outline) built to the floorplan (``make build/partition/floorplan.odb``
on this machine) reports ``cell_area_um2 20489.0``, 3,991 port buffers of
290.9 um2 and 7,022.4 um2 of macros. The release candidate's floorplan
report gives 20,621.9 um2 of cells in the same outline, 63.3% at the start.

Before and after the ECO
------------------------

Sign-off's figures are from the whole runs of this record (the ECO levels'
on the first machine); flat timing and ``ir-spread`` are the project's
checks of this record.

=================================  ==============  ==============  ==============  ==============
figure                             partition       partition ECO   top             top ECO
=================================  ==============  ==============  ==============  ==============
sign-off verdict                   PASS            PASS            OPEN (ir)       OPEN (ir)
setup slack at SS                  +26.1 ps        +11.5 ps        +59.5 ps        +55.6 ps
hold slack at FF                   +9.6 ps         +9.4 ps         +10.0 ps        +10.1 ps
electrical                         pass            pass            pass            pass
static drop, sign-off, VDD / VSS   0.59 / 0.50%    0.60% / not     6.34 / 6.80%    6.38 / 6.84%
                                                   kept            (open)          (open)
static drop, ``ir-spread``, cells                                  1.51 / 1.72%    1.51 / 1.72%
power, workload at TT              137.15 mW       137.94 mW       598.28 mW       601.6 mW
flat setup at SS / hold at FF                                      +20.1 / +9.7    +5.2 / +9.6
top-to-partition skew, SS                                          23.6 ps         26.5 ps
=================================  ==============  ==============  ==============  ==============

The partition ECO level's VSS drop was in its report on the first machine,
which was lost, and its log gives only failures; it passed.

What went unchecked
-------------------

- The ECO levels' whole runs ran on the first machine only. On the second
  their databases were built again and the project's checks ran on them,
  with figures equal to the first machine's, but sign-off ran on them only
  in the two partial power runs.
- The builds of the two machines were compared by their figures, not by
  the content of their files.
- The top's stopped run of the second session left no figures, because its
  build folder was lost with the first machine.
- The ECO levels' sign-off verdicts and figures rest on one whole run each;
  the top's ECO level has had no second whole run.
