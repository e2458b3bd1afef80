# Chittoor-TRN

Chittoor-TRN is the read and write eye-training engine for the 1,280 data-side
lanes of one HBM3 stack. It drives the PHY's loopback patterns, checks 4 UI a
lane a cycle against a PRBS, searches each lane's 7-bit delay code for the
edges of its eye at up to 25 Vref steps, loads the best step's centers, Vref
and lane repairs into the PHY, and keeps them for a restore. It is built on
ASAP7 for 1.45 GHz at SS (0.63 V, 100 C) as one top, `trn_top`, holding four
hardened partitions, `trn_partition`, of 320 lanes each.

![trn_top, routed](doc/trn_top.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan is `doc/design_review.rst` and the
notes for chip integration, with the hand-off views, are
`doc/integration.rst`.

## Release 1.0

Release 1.0 is commit `ebdd4ab`. Run 020, the release run, is its `make
signoff` from clean clones with empty build folders: both levels built to
GDS, the kit-update ECO of both levels, the whole sign-off of the four
configurations, the project's own checks before and after the ECO and the
hand-off views. It needs about 9 hours and went on over three sessions; the
first machine was shut down during the top's whole run, and a second machine
of the same kind built the same commit again and ran the partition, the top,
the own checks and the hand-off views there. The ECO levels' whole runs ran
on the first machine only (`runs/020-release-run.rst`). The commits after
`ebdd4ab` change only the run records, `doc/`, this README and the wording
of the pending rows, so the figures below are those of the release. CI
passed on `ebdd4ab` (19 passed, 0 failed), again on `61cddde` beside the
top's whole run, and on `b79f8b3` (19 passed, 0 failed, 33 minutes); the
commits after it change only this README and `runs/`, which CI does not
read.

| level | sign-off verdict, run 020 |
| --- | --- |
| `trn_partition` | SIGNOFF PASS, 28 passed |
| `trn_top` | SIGNOFF OPEN, 28 passed, only ir open |
| `trn_partition-eco` (updated kit) | SIGNOFF PASS, 28 passed |
| `trn_top-eco` (updated kit) | SIGNOFF OPEN, 29 passed, only ir open |

Both partition levels are signed off. The two top levels are not: each
passes every check but the static IR drop, and three items stay open in
`signoff/pending`.

| pending item | figure | cause |
| --- | --- | --- |
| `trn_top` ir | 6.34% of VDD, 6.80% of VSS at sign-off, against 2.0% | a fault of the check: it draws each partition's whole power (137.1 mW) at one node at the partition's centre, so four point loads of 196 mA pull the grid down around them. The project's `ir-spread` check, the same static solve with each partition's power on its own straps as its own power run places it, stands in and passes at 1.51% of VDD and 1.72% of VSS at the top's cells (1.42% and 1.39% on the partitions' straps) |
| `trn_top-eco` ir | 6.38% of VDD, 6.84% of VSS, against 2.0% | the same fault on the ECO level (137.9 mW a partition). `ir-spread` on the ECO databases with the power of both ECO levels' whole runs passes at 1.51% and 1.72% (1.42% and 1.39%) |
| partition insertion delay at SS | 223 ps mean (227 ps on the ECO level), against 200 ps | the tree is balanced to the gated branches, five cells of 30 to 45 ps from a `BUFx4` at the port. A looser skew limit, a softer leaf slew and copies of the clock gates were tried, the best 8 ps lower. The flat timing of the whole block, with the top's registers within 23.6 ps of the partitions', meets setup and hold with this delay |

The ir rows were tried again with sign-off 1.6d in runs 014, 017, 019 and
020 with the same result.

The ECO replaced every FAx1 (3,277 in the partition, 158 at the top; no
XOR2xp5 or XNOR2xp5 was used) with 12 and 9 further changes against limits
of 6,399 and 2,558, left no banned cell, kept the macros at their frozen
places, and its netlists are proved equal to the RTL.

RTL freeze was declared at commit `4910bcf`. The one RTL change since is
commit `4414c5f`, for fault 19 of the design review and findings A-1 to A-5
of the review of the amendment.

### Known weaknesses

- Mutants that survive sign-off's draw: the partition's `pc_ctrl.sv` 713
  and 769 (twice), whose written value has no later reader, and the top's
  `link_relay.sv:104`, `clock_gate.sv:8` and `result_intake.sv:183`. Each
  was applied by hand and every bench run still passed, and no test that
  the ports allow was found to tell them apart (run 019).
- The test that fills the framer's queue of owed requests to 16 runs the
  link clock at a third of its 1.0 GHz rate, because at the nominal rate
  the FIFO room always binds first.
- The link-backlog test has one word of margin (13 words needed, 12 from
  PCs 26 to 31), and it relies on the repair mapper serving the lowest
  partition first.
- The repair mapper always serves the lowest waiting partition first. In
  the link-backlog test partition 3's results and a bank read of it waited
  about 1,000 cycles. The specification sets no bound.
- The overflow assertions in `res_receiver.sv` and `link_relay.sv` fire in a
  simulation that starts with every register at one, before the reset
  reaches them. Sign-off strips assertions for that start, so no check
  fails on it.
- The partition's bench runs take 52 to 60 s together (60 s in the CI run
  of run 020 beside the top's whole run), over the 40 s that
  sign-off advises. Sign-off notes this and judges nothing by it.

## Targets and results

Every figure is from run 020, the release run, unless the row names another
run. Where base and ECO differ, the ECO figure is that of the updated kit
(M2 to M5 capacitance 10% higher, three cells banned).

| target | specification | base | ECO | source |
| --- | --- | --- | --- | --- |
| core clock, setup at SS | 1.45 GHz (689.6 ps), 20 ps uncertainty, 5% OCV | partition +26.1 ps, top +59.5 ps | partition +11.5 ps, top +55.6 ps | sign-off's slack check |
| hold at FF | 8 ps uncertainty | partition +9.6 ps, top +10.0 ps | partition +9.4 ps, top +10.1 ps | sign-off's slack check |
| link clock, setup | 1.0 GHz, 30 ps | met | met | sign-off's slack check at the top |
| slew, capacitance, port buffers | sign-off's electrical check | pass at both levels | pass at both levels | sign-off's electrical check |
| flat timing across the hierarchy | no negative slack, top registers within 30 ps | setup +20.1 ps at SS, hold +9.7 ps at FF, within 23.6 ps | setup +5.2 ps, hold +9.6 ps, within 26.5 ps | `make -f scripts/checks.mk flat-timing`, `make eco-checks` |
| UI compared a cycle, block | 5,120 | 5,120 (all 32 PCs comparing for 2,096 cycles) | 5,120 | top bench at sign-off |
| UI compared a cycle, partition | 1,280 | 1,280 | 1,280 | partition and top benches at sign-off |
| step latency, last UI to next code | at most 7 cycles | 5 cycles | same RTL | assertion at every probe load in both benches |
| synthesized cells, partition | 140,000 ceiling | 137,835 | 137,835 before the split | sign-off's design check |
| synthesized cells, top's own | 60,000 planned ceiling | 27,925, 8 macros | 27,925 before the split | sign-off's design check |
| SLVT share | at most 25% of cells | partition 10.5%, top 7.0% | partition 10.7%, top 7.0% | `vt-share` on the final netlists |
| partition outline | fixed at freeze, die at most 45,140 um2 | 334.368 x 135.000 um, 45,139.7 um2, 72.7% utilization | kept | sign-off's design check |
| top outline | strip about 7:1, channels at most 10 um, die at most 268,620 um2 | 1,364.688 x 196.830 um (6.93:1), 268,612 um2, channels 8.2 um | kept | sign-off's design check |
| partition insertion delay at SS | at most 200 ps | 223 ps mean (open) | 227 ps mean (open) | sign-off's clocks check |
| router DRC | none | 0 at both levels | 0 at both levels | sign-off's routing check |
| static IR drop, partition | 1.0% | 0.59% VDD, 0.50% VSS | 0.60% VDD | sign-off's ir check |
| static IR drop, top | 2.0% | 1.51% VDD, 1.72% VSS at the top's cells; 6.34% and 6.80% at sign-off (open, a fault of the check) | 1.51% and 1.72%; 6.38% and 6.84% at sign-off (open) | `ir-spread`, sign-off's ir check |
| power, workload at TT | none set | partition 137.1 mW, top 598.3 mW (estimates: typical SRAM views) | 137.9 mW, 601.6 mW | sign-off's power check |
| drc, lvs | no error beyond a stock block's | pass at both levels | pass at both levels | sign-off's drc and lvs on the windows it draws |
| gate simulation | the benches pass on the netlists | pass (partition 24 runs, top 8) | pass | sign-off's gatesim check |
| mutants caught, partition | 85% of 30, 70% of 20 | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 | sign-off's mutants check |
| mutants caught, top | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | sign-off's mutants check |
| coverage | 90% of lines and branches | partition 99.1% and 97.6%, top 98.9% and 98.2% | partition 99.1% and 97.6%, top 98.9% and 98.2% | sign-off's coverage check |
| four-state check after reset | no control output unknown | 9 control outputs known in every cycle at both levels | same RTL | `make -f scripts/checks.mk xcheck` |
| scan shift through every chain | every chain shifts | partition 16 chains, 33,434 flops; top 72 chains, 145,212 flops | the same chains | `scan-shift` on the final netlists |
| equivalence, netlist to RTL | proved | proved at both levels | proved at both levels | sign-off's equiv check, the project's proof |
| kit-update ECO changes | within 4% of the frozen instances beyond the replacements | | partition 12 of 6,399, top 9 of 2,558; no banned cell left | `make eco-checks` |
| sign-off | SIGNOFF PASS at every level | partition PASS, top OPEN (ir only) | partition PASS, top OPEN (ir only) | `signoff run` |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs, at both levels, the sign-off command's lock, design and bench
checks with mutants and line and branch coverage, the flow at full size, the
goals on a bench run together with the routed outline,
the early sign-off run on each placed level, the macro, supply and crossing
checks, the setup slack of each mode against `signoff/pending`, the
equivalence of the last netlist with the RTL, the half-rate partition bench,
and the floorplan and scan check, and closes with a line `N passed, N failed`.
`make flow-ci` builds both levels, `make signoff` rebuilds every level from a
clean checkout to GDS, builds the kit-update ECO of both levels, runs the
whole sign-off on the four configurations and the project's own checks
before and after the ECO, and writes the hand-off views; run again in the
same build folder, it keeps each level's finished whole run of the same
inputs (`scripts/run_key.sh`) and goes on from the first one without. `make handoff`
writes the views of both levels before and after the ECO (database, DEF,
GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode) into
`build/handoff/`. The ECO has its own targets (`make eco-kit eco-counts
eco-partition eco-abstract eco-top eco-signoff-config eco-checks`), which
work on `build/partition` and `build/top` unless `ECO_FROZEN_partition` and
`ECO_FROZEN_top` name other databases.

`build/` holds every result and is never committed; it may be a link to a
folder elsewhere.

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is its
sign-off, and the synthesis, place-and-route, simulation and equivalence tools
that `tools/README.rst` lists with their versions and the steps each runs. It
also uses OpenROAD (pictures, the slack gate, netlists from DEF, the
static IR drop of the `ir-spread` check), KLayout
(the GDS merge), Verilator, Python 3 and GNU make, and the ASAP7 kit and
platform in `$PDK_ROOT` and `$FLOW_HOME`. Every command line of the four
project tools is in `tools/`.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog: `common/` wrappers and package, `partition/`, `top/` |
| `tb/` | the testbenches of both levels, the half-rate bench, behavioural SRAM models |
| `model/` | the reference model and the generator of `tests/cases/` |
| `tests/cases/` | test inputs that the project writes (generated cases, bad inputs of the own checks) |
| `constraints/` | SDC by level and mode |
| `designs/`, `signoff/` | sign-off configuration, locked limits, pending items |
| `flow/` | floorplan, pins, macros, power grid, scan, placement, clock tree, routing and abstract scripts |
| `scripts/` | the project's own checks |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, design review, integration notes, layout pictures |
