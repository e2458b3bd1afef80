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
GDS, with the routed partition's abstract used at the top. At the commit
named below both levels meet setup and hold at SS and FF on the flow's
extracted wires, with no router violation, and both testbenches pass every
run with the throughput goals met.

**The design is not signed off.** No whole `signoff run` has been made of
either level, so drc, lvs, power, IR drop, gate simulation, coverage and the
other checks of a whole run are open; each stands in `signoff/pending` with
its reason. The partition (about 137,000 synthesized cells) is over the
roughly 110,000 cells a level that the sign-off machine is known to fit, and
whether its whole run fits is the next question (design review, fault 16).
The top's testbench catches 25 of 30 mutants over the top's own logic, short
of the 85% bar. RTL is not frozen yet, and the kit-update ECO has not been
started.

The figures below come from the flow run of record 009 and the CI run on
commit d78b693, unless a row names another run.

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS | 1.45 GHz (689.6 ps), 20 ps uncertainty, 5% OCV | partition +16.1 ps, top +10.8 ps (flow); +27.9 and +35.4 ps in sign-off's slack check on the RTL before the last cell reductions | 009; 008 |
| hold at FF | 8 ps uncertainty | partition +10.4 ps, top +9.9 ps (flow); +9.5 and +10.2 ps in sign-off | 009; 008 |
| link clock, setup | 1.0 GHz, 30 ps | met (+157 ps at the top) | 009 |
| slew, capacitance, port buffers | sign-off's electrical check | pass at both levels | 008 |
| UI compared a cycle, block | 5,120 | 5,120 (all 32 PCs comparing) | CI, top workload |
| UI compared a cycle, partition | 1,280 | 1,280 (top and partition benches); 640 in the 160-checker build | CI, both workloads |
| step latency, last UI to next code | at most 7 cycles | 5 cycles, checked at every probe load by both benches | CI |
| synthesized cells, partition | 140,000 planned ceiling; about 110,000 fit the sign-off machine | 136,680 | 009 |
| synthesized cells, top's own | 60,000 planned ceiling | 27,555 | 009 |
| SLVT share | at most 25% of cells | partition 7.3%, top 18.0% | 009 |
| partition outline | about 5:2 at 63% | 334.4 x 135.0 um (2.48:1), 63% at the floorplan | 009 |
| top outline | strip about 7:1, channels at most 10 um | 1,364.7 x 196.8 um (6.93:1), channels 8.2 um | 009 |
| partition insertion delay at SS | at most 200 ps | 197 ps from the pin (abstract), 219 ps from a BUFx4 at the port | 008 |
| top registers against partition registers | within 30 ps | within 16 ps at SS, 12 ps at FF | 008 |
| router DRC, overflow | none | none at either level | 009 |
| static IR drop | 1.0% partition, 2.0% top | not measured | |
| drc, lvs | no error beyond a stock block's | not run | |
| mutants caught, partition | 85% of 30, 70% of 20 | 29 of 30 (96.7%) and 17 of 20 (85%) | CI |
| mutants caught, top | 85% of 30, 70% of 20 | 25 of 30 (83.3%, open) and 19 of 20 (95%) over the top's own logic | CI |
| coverage | 90% of lines and branches | partition 99.0% lines, 97.3% branches; top 98.4%, 96.8% | sign-off coverage check on commit 4c6816a's RTL; in CI from here on |
| flat timing across the hierarchy | no negative slack, top registers within 30 ps | func setup at SS -10.6 ps (311 `phy_` output endpoints launched in the partitions, open), hold at FF +5.5 ps, shift met; skew 23.7 ps at SS, 24.6 ps at FF | `make -f scripts/checks.mk flat-timing` on the routed results of commit 4c6816a |
| equivalence, routed netlist to RTL | proved | proved at both levels | CI |
| sign-off | SIGNOFF PASS at every level | not run whole: not signed off | |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs, at both levels, the sign-off command's lock, design, bench and goal
checks (with mutants at each level whose bench passes), the flow at full size,
the early sign-off run on each placed level, the macro, supply and crossing
checks, the setup slack of each mode against `signoff/pending`, the
equivalence of the last netlist with the RTL, the half-rate partition bench,
and the floorplan and scan check, and closes with a line `N passed, N failed`.
`make flow-ci` builds both levels, `make signoff` rebuilds every level from a
clean checkout to GDS and runs the whole sign-off and the project's own
checks, and `make handoff` writes the hand-off views (GDS, LEF, Liberty per
corner, netlist, SPEF and SDC by mode) into `build/handoff/`.

`build/` holds every result and is never committed; it may be a link to a
folder elsewhere.

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is its
sign-off, and the synthesis, place-and-route, simulation and equivalence tools
that `tools/README.rst` lists with their versions and the steps each runs. It
also uses OpenROAD (pictures, the slack gate, netlists from DEF), KLayout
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
