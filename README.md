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
notes for chip integration are `doc/integration.rst`.

## Status

Both levels are built at full size (1,280 lanes, 320 lane checkers a
partition, 44 SRAMs) from synthesis through clock trees, routing, fill and
GDS, and the top is built with the routed partition's abstract. The
current build is that of run 015 (RTL `4414c5f`, layout scripts
`7f634f7`), which `make` rebuilt on a new machine in run 019 with the same
content, and it is the release candidate.

The release run (run 020) is `make signoff` on a clean clone of commit
`ebdd4ab` with an empty build folder, started 07:31 UTC on 2026-12-24. In
this session it built both levels and the ECO, and finished three of the
four whole runs:

- `trn_partition-eco`: SIGNOFF PASS, 28 passed (lock N/A: the locked limits were not beside the checkout at its start; `signoff lock` there and CI on the same commit passed).
- `trn_top-eco`: SIGNOFF OPEN, 29 passed, the first whole run of this level; only ir is open, the tool row (6.38% of VDD, 6.84% of VSS at sign-off; `ir-spread` 1.51% / 1.72% with the whole runs' power).
- `trn_partition`: SIGNOFF PASS, 28 passed, figures equal to run 019's.
- `trn_top`: running when this was written, and the end of the session stops it; `make signoff` in the same build folder runs it again; in run 019 at commit `7b5cd7f` it gave SIGNOFF OPEN with only the ir tool row (28 passed).

The top's static IR drop stays open as a fault of the check: sign-off draws
each partition's whole power (137.1 mW) at one node at its centre and finds
6.34% of VDD and 6.80% of VSS there against 2.0% (run 019; 6.38% and 6.84%
on the ECO level, run 020). The project's `ir-spread`
check, with each partition's power on its own straps, stands in for it and
finds 1.51% of VDD and 1.72% of VSS at the top's cells and 1.42% and 1.39%
on the partitions' straps (runs 019 and 020). The partition's clocks reach its
registers at a mean of 223 ps at SS against the 200 ps target (runs 017,
019 and 020). Each stands in `signoff/pending` with its figures.

The kit-update ECO ran on the release candidate's databases (run 018): every
FAx1 replaced (3,277 in the partition, 158 at the top), 12 and 9 further
changes against limits of 6,399 and 2,558, no banned cell left, both ECO
netlists proved equal to the RTL, scan shift through every chain, and flat
timing of the ECO hierarchy +5.2 ps at SS. The partition's ECO level gives
SIGNOFF PASS against the updated kit (29 checks passed in run 018, 28 and lock not compared in run 020). The top's
ECO level gives SIGNOFF OPEN with only the ir tool row (29 checks passed,
run 020). The ECO's `ir-spread`, with
the power of the whole runs of both ECO levels, passes at 1.51% of VDD and
1.72% of VSS (run 020). `make handoff` writes the views of both levels
before and after the ECO (integration notes, Hand-off views).

Release 1.0 is not marked. It needs one clean `make signoff`, which runs
the four whole sign-off runs one after another, because two runs of the top
side by side would need about 60 GB and the machine has 47 GB. At 77
minutes for each partition run and 190 for each top run, that is about 9
hours, longer than one working session. `make signoff` therefore keeps a
level's finished whole run while the key of its inputs is the same (the
commit, any change to the working tree, the built files that the run reads),
and the stages keep content stamps, so a `make signoff` that the end of a
session stopped goes on in the same build folder from the first level
without a finished run. It runs the ECO levels first.

The partition bench gained four figure runs (commit `ebdd4ab`) that catch
the last listed miss, `pc_ctrl.sv:681`: sign-off's mutant sits on byte 3's
spare width of PC 7 alone. The partition's mutants are now 30 of 30 and 17
of 20 (run 020). CI passed on a clean clone of `ebdd4ab` (19 passed, 0
failed, 31 minutes). Later commits change only records, the README and the
wording of one pending row; CI has not run on them before landing.

RTL freeze was declared at commit `4910bcf`. The one RTL change since is
commit `4414c5f`, for fault 19 of the design review and findings A-1 to A-5
of the review of the amendment: each PC ranks its Vref steps against the
other direction's narrow lanes, the partition holds `MIN_WIDTH` and takes a
`MASK` command, and the top queues one extra read run after a run of both
directions that leaves a byte unrepairable. Synthesis runs at high effort
since then, which keeps the partition under its cell ceiling.

The outlines are fixed since freeze (specification, Floorplan):

| level | die (um) | core (um) | die area |
| --- | --- | --- | --- |
| `trn_partition` | 334.368 x 135.000 | 332.208 x 132.840 | 45,139.7 um2 (goal at most 45,140) |
| `trn_top` | 1,364.688 x 196.830 | 1,362.096 x 194.670 | 268,612 um2 (goal at most 268,620) |

The figures below come from the whole sign-off runs 017 and 019 on the
build of run 015, whose figures agree, unless the row names another run.

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS | 1.45 GHz (689.6 ps), 20 ps uncertainty, 5% OCV | partition +26.1 ps, top +59.5 ps, sign-off's slack check | 017 |
| hold at FF | 8 ps uncertainty | partition +9.6 ps, top +10.0 ps, sign-off's slack check | 017 |
| link clock, setup | 1.0 GHz, 30 ps | met at the top, sign-off's slack check | 017 |
| slew, capacitance, port buffers | sign-off's electrical check | pass at both levels | 017 |
| UI compared a cycle, block | 5,120 | 5,120 (all 32 PCs comparing for 2,096 cycles) | 017, top workload |
| UI compared a cycle, partition | 1,280 | 1,280 (top and partition benches); 640 in the 160-checker build | 017, CI |
| step latency, last UI to next code | at most 7 cycles | 5 cycles, checked at every probe load by both benches | 017 |
| synthesized cells, partition | 140,000 ceiling; about 110,000 fit the sign-off machine | 137,845 at high effort (sign-off counts 137,835); the whole run took 77 minutes on 4 cores and peaked at 26.4 GB | 019 |
| synthesized cells, top's own | 60,000 planned ceiling | 27,933 cells with 8 macros | 015 |
| SLVT share | at most 25% of cells | partition 10.5%, top 7.0%, final netlists | 017, `make -f scripts/checks.mk vt-share` |
| partition outline | fixed at freeze, die at most 45,140 um2 | 334.4 x 135.0 um (2.48:1), 72.7% utilization routed | 017 |
| top outline | strip about 7:1, channels at most 10 um, die at most 268,620 um2 | 1,364.7 x 196.8 um (6.93:1), channels 8.2 um | 017 |
| partition insertion delay at SS | at most 200 ps | 223 ps mean from a BUFx4 at the port (sign-off's clocks check), open after three tries | 017 |
| top registers against partition registers | within 30 ps | 23.6 ps at SS, 16.2 ps at FF | 017, flat timing |
| router DRC, overflow | none | no router DRC at either level; global routing ends with none short at the partition and 1 to 3 tracks short at the top, which detailed routing routes without a violation | 015 |
| static IR drop | 1.0% partition, 2.0% top | partition 0.59% VDD, 0.50% VSS (sign-off); top 1.51% of VDD and 1.72% of VSS at the top's cells and 1.42% and 1.39% on the partitions' straps with each partition's load on its own straps (`make -f scripts/checks.mk ir-spread`), and 6.34% and 6.80% at sign-off, whose model draws each partition at one node (open, a fault of the check) | 017 |
| power, workload at TT | none set | partition 137.1 mW, top 598.3 mW (estimates: the SRAMs have typical views only) | 017 |
| drc, lvs | no error beyond a stock block's | pass at both levels on the windows that sign-off draws (96 of 476 in the partition, 548 of 2,740 at the top); lvs passes at both levels | 017 |
| gate simulation | the benches pass on the netlists | pass at both levels (partition 24 runs, top 8) | 017 |
| mutants caught, partition | 85% of 30, 70% of 20 | 30 of 30 (100%) and 17 of 20 (85%) in the whole runs of both partition levels; survivors `pc_ctrl.sv` 713 and 769 (twice), reasons in run 019 | 020 |
| mutants caught, top | 85% of 30, 70% of 20 | 28 of 30 (93.3%) and 19 of 20 (95%) over the top's own logic in the top ECO level's whole run and in CI on `ebdd4ab`; survivors listed in run 019 | 020 |
| coverage | 90% of lines and branches | partition 99.1% lines, 97.6% branches; top 98.9%, 97.9% | 017 |
| flat timing across the hierarchy | no negative slack, top registers within 30 ps | func setup at SS +20.1 ps, hold at FF +9.7 ps, shift +295.3 and +9.7 ps; top registers within 23.6 ps (SS) and 16.2 ps (FF) | 017, `make -f scripts/checks.mk flat-timing` |
| four-state check after reset | no control output unknown | 9 control outputs known in every cycle at both levels | 017, `make -f scripts/checks.mk xcheck` |
| scan shift through every chain | every chain shifts | partition 16 chains, 33,434 flops; top 72 chains, 145,212 flops | 017, `make -f scripts/checks.mk scan-shift` |
| equivalence, routed netlist to RTL | proved | proved at both levels (sign-off's equiv check and the project's proof in CI) | 017 |
| sign-off | SIGNOFF PASS at every level | partition SIGNOFF PASS; top SIGNOFF OPEN, with ir open alone (a fault of the check) | 019 |
| kit-update ECO | SIGNOFF PASS at every level against the updated kit, changes within 4% | every FAx1 replaced (3,277 and 158), 12 and 9 further changes against 6,399 and 2,558; partition ECO SIGNOFF PASS; top ECO SIGNOFF OPEN with only the ir tool row (run 020), slack +55.6 / +10.1 ps; flat ECO timing +5.2 ps; ECO ir-spread 1.51% / 1.72% (019) | 018 |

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
