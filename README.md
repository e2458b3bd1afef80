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
GDS, and the top is built with the routed partition's abstract.

**The design is not signed off.** The RTL changed after freeze for fault 19
of the design review (one spare serves both directions), so the whole
sign-off runs of runs 013 and 014 no longer describe the current design and
have not yet been repeated on it. On the current build (run 015, commit
`7f634f7`) sign-off's slack and electrical checks pass at both levels
(setup at SS +26.1 ps in the partition and +59.5 ps at the top, hold at FF
+9.6 and +10.0 ps), both benches pass with the new shared-spare cases, and
flat timing across the hierarchy, the four-state check, the SLVT share and
scan shift through every chain pass. The whole runs of both levels, from one
commit, are the next work; until then the figures of the other sign-off
checks are those of runs 013 and 014 and are marked so below.

The top's static IR drop stays open as a fault of the check: sign-off draws
each partition's whole power at one node at its centre (6.22% of VDD and
6.67% of VSS there against 2.0%, run 014), while the project's `ir-spread`
check, with each partition's power on its own straps, found 1.62% and 1.80%
(run 014). Neither ir nor `ir-spread` has run on the current layout, since
both read the power of whole runs. The partition's clocks reached its
registers at a mean of 220 ps at SS against the 200 ps target (run 014),
a figure not yet measured on the current tree.
Each miss stands in `signoff/pending` with its figure and the run that made
it.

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

The kit-update ECO (`make eco-partition eco-top eco-checks`, specification,
Kit-update ECO) was tried on the databases of the RTL before the change
(run 016): every FAx1 replaced (2,955 in the partition, 163 at the top) with
8 and 33 further changes against limits of 6,236 and 2,296, and sign-off
slack of +16.1 and +15.5 ps on the updated kit. It has not run on the
current databases.

The figures below come from run 015 (commit `7f634f7`) where the row names
it, and otherwise from runs 014 and 013, whose RTL was that of commit
`4910bcf`. CI passed on a clean clone of commit `caddc18` (17 passed, 0
failed, 29 minutes); on commit `5fad357` it ran 17 steps in 29 minutes with
15 passed, the two bench steps failing only on the new die-area goal, which
has its own step since.

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS | 1.45 GHz (689.6 ps), 20 ps uncertainty, 5% OCV | partition +26.1 ps, top +59.5 ps, sign-off's slack check | 015 |
| hold at FF | 8 ps uncertainty | partition +9.6 ps, top +10.0 ps, sign-off's slack check | 015 |
| link clock, setup | 1.0 GHz, 30 ps | met at the top, sign-off's slack check | 015 |
| slew, capacitance, port buffers | sign-off's electrical check | pass at both levels | 015 |
| UI compared a cycle, block | 5,120 | 5,120 (all 32 PCs comparing for 2,096 cycles) | CI, top workload |
| UI compared a cycle, partition | 1,280 | 1,280 (top and partition benches); 640 in the 160-checker build | CI, both workloads |
| step latency, last UI to next code | at most 7 cycles | 5 cycles, checked at every probe load by both benches | CI |
| synthesized cells, partition | 140,000 ceiling; about 110,000 fit the sign-off machine | 137,845 (high effort; 141,462 at the default); run 014's whole run at 136,670 fitted in 146 minutes on 2 cores | 015 |
| synthesized cells, top's own | 60,000 planned ceiling | 27,933 cells with 8 macros | 015 |
| SLVT share | at most 25% of cells | partition 10.5%, top 7.0%, final netlists | 015, `make -f scripts/checks.mk vt-share` |
| partition outline | fixed at freeze, die at most 45,140 um2 | 334.4 x 135.0 um (2.48:1), 63.5% starting utilization with the new RTL | 015 |
| top outline | strip about 7:1, channels at most 10 um, die at most 268,620 um2 | 1,364.7 x 196.8 um (6.93:1), channels 8.2 um | 015 |
| partition insertion delay at SS | at most 200 ps | 220 ps mean from a BUFx4 at the port (sign-off), open after three tries; not measured on run 015 | 014 |
| top registers against partition registers | within 30 ps | 23.6 ps at SS, 16.2 ps at FF | 015, flat timing |
| router DRC, overflow | none | no router DRC at either level; global routing ends with none short at the partition and 1 to 3 tracks short at the top, which detailed routing routes without a violation | 015 |
| static IR drop | 1.0% partition, 2.0% top | on the layout before the RTL change: partition 0.59% VDD, 0.54% VSS (sign-off); top 1.62% VDD, 1.80% VSS with each partition's load on its own straps (`make -f scripts/checks.mk ir-spread`), and 6.22% and 6.67% at sign-off, whose model draws each partition at one node (open, a fault of the check); not run on run 015 | 014 |
| drc, lvs | no error beyond a stock block's | pass at both levels on the layouts before the RTL change (drc on the windows that sign-off draws); not run on run 015 | 014, 013 |
| gate simulation | the benches pass on the netlists | pass at both levels before the RTL change; not run on run 015 | 014, 013 |
| mutants caught, partition | 85% of 30, 70% of 20 | 29 of 30 (96.7%) and 16 of 20 (80%) | CI's source run on `5fad357` |
| mutants caught, top | 85% of 30, 70% of 20 | 26 of 30 (86.7%) and 19 of 20 (95%) over the top's own logic; the survivor at the link relay's `in_ready` reset value changes no port and no port test can reach it (run 015) | CI's source run on `5fad357` |
| coverage | 90% of lines and branches | partition 99.1% lines, 97.6% branches; top 98.9%, 97.9% | CI's source run on `5fad357` |
| flat timing across the hierarchy | no negative slack, top registers within 30 ps | func setup at SS +20.1 ps, hold at FF +9.7 ps, shift +295.3 and +9.7 ps; top registers within 23.6 ps (SS) and 16.2 ps (FF) | 015, `make -f scripts/checks.mk flat-timing` |
| four-state check after reset | no control output unknown | 9 control outputs known in every cycle at both levels | 015, `make -f scripts/checks.mk xcheck` |
| scan shift through every chain | every chain shifts | partition 16 chains, 33,434 flops; top 72 chains, 145,212 flops | 015, `make -f scripts/checks.mk scan-shift` |
| equivalence, routed netlist to RTL | proved | proved at both levels on the current RTL | CI on `5fad357` |
| sign-off | SIGNOFF PASS at every level | not yet run whole on the current RTL; before the change the partition gave SIGNOFF PASS with 28 checks passed (014) and the top OPEN on ir and levels with 27 passed (013) | 015, 014, 013 |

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
clean checkout to GDS and runs the whole sign-off and the project's own
checks, and `make handoff` writes the hand-off views (GDS, LEF, Liberty per
corner, netlist, SPEF and SDC by mode) into `build/handoff/`. The
kit-update ECO has its own targets (`make eco-kit eco-counts eco-partition
eco-abstract eco-top eco-checks`), which work on `build/partition` and
`build/top` unless `ECO_FROZEN_partition` and `ECO_FROZEN_top` name other
databases; `make signoff` does not yet run them.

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
