Whole sign-off of both levels on the shared-spare build
=======================================================

Sign-off ran whole on both levels of run 015's build (RTL ``4414c5f``,
layout scripts ``7f634f7``), with the configuration, constraints and
pending list of commit ``94689cf``, after ``make gds-partition gds-top``
streamed both GDS files again from the routed databases. The partition ran
on 2 cores with ``--record`` in 169 minutes, beside the whole run of the
partition's ECO level (run 018), and peaked at 17.4 GB itself and 38.2 GB
for the machine. The top ran on 3 cores with ``--record``, with the
partition's report of this run, in 205 minutes, beside the partition's ECO
run for most of them.

The partition
-------------

::

  PASS  ir           2 of 2 items passed, 3988 s
        pass drop/VDD: 0.59186 % (at most 1), 4.14 mV at clkbuf_5_5__f_core_clk (145.638, 108.27)
        pass drop/VSS: 0.50443 % (at most 1), 3.53 mV at input666 (101.115, 1.08)
  PASS  gatesim      24 of 24 items passed, 8324 s
  PASS  drc          3 of 3 items passed, 9280 s
        note: the deck ran on 96 of the die's 476 windows; --seed draws others
        note: 53922 markers lie in 11 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 10111 s
  SIGNOFF PASS trn_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The partition is signed off on the current RTL, and all 24 gate-level runs
of the bench pass on its netlist.

==========================================  ==============  ==============
figure (sign-off, trn_partition)            run 014         run 017
==========================================  ==============  ==============
setup slack, SS (ps)                        +30.1           +26.1
hold slack, FF (ps)                         +10.0           +9.6
static IR drop, VDD / VSS                   0.59% / 0.54%   0.59% / 0.50%
power, workload at TT (mW)                  134.5           137.1
clock arrival at the registers, SS, from    220 mean,       223 mean,
a BUFx4 at the port (ps)                    port skew 13    port skew 11
synthesized cells (sign-off's count)        136,670         137,835
timed endpoints                             139,902         143,158
line and branch coverage                    99.0% / 97.3%   99.1% / 97.6%
mutants caught                              29/30, 17/20    29/30, 16/20
==========================================  ==============  ==============

The partition's clocks reach its registers at a mean of 223 ps at SS, 23 ps
over the 200 ps target. The tree was rebuilt by the RTL change and is 3 ps
later than run 014's. The target stays in ``signoff/pending`` with this
figure after the three tries of run 014.

The top
-------

::

  ERROR sdc          0 of 1 items passed, 11948 s
        error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../trn_top/timing/func/SS/audit.log
  (the same error for exceptions, clocks and constrained)
  OPEN  ir           0 of 2 items passed, 4518 s
        fail drop/VDD: 6.3416 % (at most 2), 44.4 mV at u_part1 (511.056, 72.987) [open: tool: ...]
        fail drop/VSS: 6.7986 % (at most 2), 47.6 mV at u_part0 (168.48, 72.603) [open: tool: ...]
  PASS  drc          3 of 3 items passed, 11981 s
        note: the deck ran on 548 of the die's 2740 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF FAIL trn_top (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions; open: ir

The top is not signed off. Four checks share one constraint audit of the
functional mode at SS, and that session had not finished when its 60-minute
time-out ran out. It finished within the top's whole run 013. In this run
the machine also carried the whole run of the partition's ECO level (run
018), and free memory fell to nothing for several minutes while the audit
ran, so the page cache was gone. The audit's result is unknown, and the
top's run is to be repeated alone. The time-out counts as a failure.

Slack (+59.5 ps setup, +10.0 ps hold), electrical, power (598.3 mW at TT),
grid, drc and lvs, routing, macros, crossings, gate simulation, mutants
(26 of 30 and 19 of 20), coverage (98.9% and 97.9%), levels and goals pass.
The ir row stays open as a fault of the check: with the partitions' new
power the four point loads give 6.34% of VDD and 6.80% of VSS, and the
project's ``ir-spread`` check, with each partition's power on its own
straps, gives:

::

  PASS ir-spread VDD cell: 1.51% (10.5 mV, at most 2.0%) over the top's cells and macros, worst at u_repair_map\/u_macro (553.1, 174.9)
  PASS ir-spread VDD sink: 1.42% (10.0 mV, at most 2.0%) over the partitions' supply straps, worst at ir_sink_u_part2_3720 (905.4, 116.2)
  PASS ir-spread VSS cell: 1.72% (12.0 mV, at most 2.0%) over the top's cells and macros, worst at u_repair_map\/u_macro (553.1, 174.5)
  PASS ir-spread VSS sink: 1.39% (9.8 mV, at most 2.0%) over the partitions' supply straps, worst at ir_sink_u_part1_2323 (562.9, 132.0)

The project's own checks pass on the release candidate: flat timing +20.1
and +9.7 ps (shift +295.3 and +9.7 ps), the top's registers within 23.6 ps
of the partitions' at SS, the four-state check, SLVT 10.5% and 7.0%, and
scan shift through 16 and 72 chains.

Mutant survivors
----------------

Both levels pass their mutant thresholds, and the survivors of this draw are
listed for better tests. Top: ``link_relay.sv:104``, relay 3's ``ready_d2``
stuck at 1, which a test that backs up the command link should catch;
``link_relay.sv:105``, the reset value of ``in_ready``, which no port test
reaches; ``clock_gate.sv:8``, the clock of a repair-mapper store gate
inverted; ``cfg_framer.sv:77``, one bit of ``owed_room``; and
``result_intake.sv:183``, the kind test of ``lane_valid``. Partition:
``pc_ctrl.sv`` lines 600, 681, 713 and 769 (twice).
