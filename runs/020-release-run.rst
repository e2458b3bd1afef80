Release run: make signoff from a clean checkout, first part
=============================================================

``make signoff`` ran on a clean clone of commit ``ebdd4ab`` with an empty
build folder, started at 07:31:43 UTC. It builds both levels to GDS, the
kit-update ECO of both levels, then sign-off whole on the four
configurations one at a time, then the project's own checks before and after
the ECO and the hand-off views. It needs about 9 hours on this machine, more
than one working session, so this record covers the part that ran in this
session: the build, the two ECO levels' whole runs, the partition's, and the
start of the top's. The rest goes on in the same build folder with ``make signoff``
again, which builds nothing twice and keeps each finished whole run while
the key of its inputs is the same (commit, working-tree changes, the built
files that the run reads).

Before this start
-----------------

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
-----

Synthesis, layout and GDS of both levels, the partition's abstract and the
ECO of both levels took 10 minutes 51 seconds, from 07:31:43 to 07:42:34,
with the CI run beside it.

The partition's ECO level
-------------------------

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
-------------------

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
-------------

Whole run on 4 cores, 11:55:50 to 13:08:53 (73 minutes), lock compared:
SIGNOFF PASS trn_partition, 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record. Setup +26.1 ps, hold +9.6 ps, static drop
0.59%, power 137.15 mW, mean clock arrival 223 ps at SS (the pending
insertion row), coverage 99.1% and 97.6%, mutants 30 of 30 and 17 of 20.
The top's whole run started at 13:08:56 and was still running when this
record was written.

What is left
------------

The top's whole run, the project's own checks before and after the ECO and
the hand-off views have not run. ``make signoff`` in the same build folder
goes on with them.
