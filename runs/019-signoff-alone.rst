Whole sign-off of both levels, one run at a time, on a rebuilt machine
======================================================================

The build folder was empty on this machine, so ``make THREADS=8 flow-ci
gds-partition gds-top abstract-partition`` rebuilt both levels from the
committed files in 5 minutes 37 seconds, and the ECO targets followed in 4
minutes. The rebuild matches run 015 by content: 137,845 synthesized cells
in the partition, the same routed slack at both levels, and sign-off's
recorded figures of the partition identical to those of run 017, so
``runs/signoff.csv`` did not change. ``make eco-signoff-config`` wrote both
ECO configurations again without a change.

Sign-off then ran whole at commit ``7b5cd7f``, one level at a time with no
other whole run on the machine, each with ``--record``: the partition on 4
cores, then the top on 5 cores with the partition's report of this run. The
four pending rows of run 017's audit time-out were removed first.

The partition
-------------

The run took 77 minutes and peaked at 26.4 GB for the machine (30.8 GB
while the ECO's power runs below went beside it). Run 017 took 169 minutes on
2 cores beside another whole run.

::

  PASS  gatesim      24 of 24 items passed, 3716 s
  PASS  drc          3 of 3 items passed, 4197 s
  PASS  sdc          20 of 20 items passed, 4348 s
  PASS  mutants      2 of 2 items passed, 4616 s
  SIGNOFF PASS trn_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals run 017's: setup +26.1 ps at SS, hold +9.6 ps at FF,
static IR drop 0.59% of VDD and 0.50% of VSS, power 137.15 mW, mean clock
arrival 223 ps at SS with 11 ps port skew, mutants 29 of 30 and 16 of 20,
coverage 99.1% of lines and 97.6% of branches. The mutant draw is the same,
and so are its survivors (``pc_ctrl.sv`` lines 600, 681, 713 and 769 twice).

The top
-------

The run took 190 minutes and peaked at 29.7 GB for the machine. Its
OpenROAD sessions ran one after another: the timing sessions for slack,
electrical and power, then the constraint audit of the shift mode (55
minutes), then that of the functional mode, then ir and routing. The
functional audit takes each of the top's 15,576 ports in turn and ended
less than a minute inside its 60-minute time-out. A partial run of the four
audit checks, with a patience of 6 in a scratch configuration, ran beside it
as a fallback and was stopped unfinished at 04:55 to leave the machine to
the whole run. A CI run on a clean clone went beside the top's last 16
minutes (ir and routing).

::

  PASS  mutants      3 of 3 items passed, 3043 s
  PASS  drc          3 of 3 items passed, 5499 s
  PASS  exceptions   3 of 3 items passed, 10332 s
  PASS  clocks       16 of 16 items passed, 10332 s
  PASS  constrained  19 of 19 items passed, 10335 s
  PASS  sdc          21 of 21 items passed, 10348 s
  OPEN  ir           0 of 2 items passed, 11245 s
        fail drop/VDD: 6.3416 % (at most 2), 44.4 mV at u_part1 (511.056, 72.987) [open: tool: ...]
        fail drop/VSS: 6.7986 % (at most 2), 47.6 mV at u_part0 (168.48, 72.603) [open: tool: ...]
  PASS  routing      6 of 6 items passed, 11372 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF OPEN trn_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The top passes every check but the static IR drop, which stays open as a
fault of the check, so both levels now close at one commit. Its figures are
those of run 017: setup +59.5 ps at SS, hold +10.0 ps at FF, power 598.3 mW,
mutants 26 of 30 and 19 of 20, coverage 98.9% and 97.9%, drc on 548 of the
2,740 windows, and the levels check reads the partition's PASS of this run.
The constraint audit, which run 017 did not finish, passes: 21 sdc items, 19
constrained, 16 clocks and 3 exceptions. The record also wrote the top's
timed endpoints (78,096), exceptions (8, with 760 excepted endpoints) and
its largest max_delay (0.6896 ns) to ``runs/signoff.csv`` for the first
time. The mutant survivors are those of run 017.

Because the functional audit had under a minute to spare, the top's
configurations now take ``patience = 6`` (commit ``962c5fb``), which doubles
every time-out of the top's runs.

Own checks
----------

``make -f scripts/checks.mk checks`` on the final databases:

::

  PASS xcheck trn_partition: 9 control outputs known in all 264 cycles checked
  PASS xcheck trn_top: 9 control outputs known in all 264 cycles checked
  PASS vt-share trn_partition: SLVT 10.5% of 159966 cells, limit 25%
  PASS vt-share trn_top: SLVT 7.0% of 63943 cells, limit 25%
  PASS scan-shift trn_partition: 16 chains, 33434 flops, 64 bits through each
  PASS scan-shift trn_top: 72 chains, 145212 flops, 64 bits through each
  PASS flat-timing setup/func/SS: worst slack 20.1 ps, TNS 0.0 ps, 0 failing endpoints
  PASS flat-timing hold/func/FF: worst slack 9.7 ps, TNS 0.0 ps, 0 failing endpoints
  PASS flat-timing skew/func/SS: top registers 23.6 ps from the partitions' at worst, limit 30 ps
  PASS flat-timing setup/shift/SS: worst slack 295.3 ps, TNS 0.0 ps, 0 failing endpoints
  PASS flat-timing hold/shift/FF: worst slack 9.7 ps, TNS 0.0 ps, 0 failing endpoints

``ir-spread`` failed in that first pass because the partition's report did
not exist yet (``no power_mw in build/signoff/trn_partition/report.json``),
and passed when run again after the top's run:

::

  ir-spread: 63947 loaded top instances, 49.7 mW; each trn_partition 137.1 mW over 1400 tiles of 6.0 x 5.4 um
  PASS ir-spread VDD cell: 1.51% (10.5 mV, at most 2.0%) over the top's cells and macros, worst at u_repair_map\/u_macro (553.1, 174.9)
  PASS ir-spread VDD sink: 1.42% (10.0 mV, at most 2.0%) over the partitions' supply straps, worst at ir_sink_u_part2_3720 (905.4, 116.2)
  PASS ir-spread VSS cell: 1.72% (12.0 mV, at most 2.0%) over the top's cells and macros, worst at u_repair_map\/u_macro (553.1, 174.5)
  PASS ir-spread VSS sink: 1.39% (9.8 mV, at most 2.0%) over the partitions' supply straps, worst at ir_sink_u_part1_2323 (562.9, 132.0)

The ECO's static drop
---------------------

The ECO's ``ir-spread`` had not run, because it reads the power of both ECO
levels. Sign-off's power check ran alone on each ECO level, in partial runs
with their own output folders, the top's with the partition ECO's report of
that run. The partition's ECO draws 137.94 mW. The top's partial run counts
the partitions at 0 mW, because its power check takes a block's power only
from a block's whole run, so its own figure (49.9 mW) is that of the top's
cells alone, which is the part that ``ir-spread`` reads from it. With the
check's run folders pointed at those two runs:

::

  ir-spread: 64252 loaded top instances, 49.9 mW; each trn_partition 137.9 mW over 1400 tiles of 6.0 x 5.4 um
  PASS ir-spread VDD cell: 1.51% (10.5 mV, at most 2.0%) over the top's cells and macros, worst at u_repair_map\/u_macro (553.1, 174.9)
  PASS ir-spread VDD sink: 1.42% (10.0 mV, at most 2.0%) over the partitions' supply straps, worst at ir_sink_u_part2_3720 (905.4, 116.2)
  PASS ir-spread VSS cell: 1.72% (12.0 mV, at most 2.0%) over the top's cells and macros, worst at u_repair_map\/u_macro (553.1, 174.5)
  PASS ir-spread VSS sink: 1.39% (9.8 mV, at most 2.0%) over the partitions' supply straps, worst at ir_sink_u_part1_2323 (562.9, 132.0)

The ECO adds 0.8 mW to each partition and leaves the drop unchanged at the
reported precision. ``make eco-ir-spread`` itself, which reads the whole
runs of both ECO levels, has not run, and the top's ECO level has still had
no whole run.

Time and memory
---------------

=============================  ===============  ===============
whole run                      run 017          run 019
=============================  ===============  ===============
partition, cores               2, beside the    4, alone
                               partition's ECO
partition, minutes             169              77
partition, machine peak        38.2 GB          26.4 GB
top, cores                     3, beside the    5, alone
                               partition's ECO
top, minutes                   205 (audit       190
                               timed out)
top, machine peak              46 GB            29.7 GB
=============================  ===============  ===============

One run at a time on more cores takes less time than two runs side by side,
and ``make signoff`` now runs its four sign-off runs in that way (partition,
partition ECO, top, top ECO), on 4 cores for the partition and 5 for the
top.

Four whole runs one after another take about 9 hours on this machine (77
and 190 minutes for each level, the ECO levels alike), longer than one
working session, and the top's two runs can't go side by side: each peaks
near 30 GB of the machine's 47 GB. A clean ``make signoff`` has therefore
not run, and release 1.0 is not marked.

The benches changed after these runs (commit ``fa516b9``): new checks for
the survivors of the mutant draw. The whole runs above read the benches of
``7b5cd7f``.

Mutant survivors and the new bench checks
-----------------------------------------

The whole runs drew the same mutants as run 017, and the same survived.
Commit ``fa516b9`` then added bench checks aimed at them. Each was first
seen failing on a copy of the RTL with the mutation made by hand. The
partition bench now recomputes every SUMMARY's count of data lanes with an
eye and their smallest width from the RESULT words of the same stream, and
a one-step read run of PC 7 adds an unrepairable and a repaired byte. The
top bench backs partition 3's command link up by 13 words, and it fills the
framer's queue of owed requests to 16 across a core reset, with the link
clock at a third of its rate, because at the nominal rate the FIFO room
always binds first.

CI's bench runs on that commit, which draw the same mutants, give:

::

  partition: all 100 % (at least 85), 30 of 30 caught; control 80 % (at least 70), 16 of 20 caught
  top:       all 93.333 % (at least 85), 28 of 30 caught; control 95 % (at least 70), 19 of 20 caught

Caught now: ``pc_ctrl.sv:600``, ``link_relay.sv:105`` (relay 3's
``in_ready`` held at 1 outside reset) and ``cfg_framer.sv:77``. Still
surviving at the top: ``link_relay.sv:104`` (``ready_d2`` stuck at 1 only
lowers ready earlier, so the relay slows and can't overflow),
``clock_gate.sv:8`` (a span register of the repair mapper's width store
written half a cycle early, and never read in that cycle) and
``result_intake.sv:183`` (a center word taken as a left edge is overwritten
before any right word reads it). These three were applied by hand and every
top bench run still passed, and no test that the ports allow was found to
tell them apart. The partition's ``pc_ctrl.sv`` 713 and 769 (twice) were
applied by hand together, and all 12 partition runs passed. The written
value has no later reader. ``pc_ctrl.sv:681`` (PC 7's ``spare_width`` never
written) is still a survivor in CI's draw, although the figure run failed on
the hand-made copy of it. The cause was not found, and the survivor is
listed as a miss.
