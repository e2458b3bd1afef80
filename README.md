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

## Status

The present design is commit `5b47b2f`. Run 021 built it from a clean
checkout and signed off its base levels
(`runs/021-load-code-and-clock-estimate.rst`); run 022 signed off its ECO
levels on the same build and ran `make signoff` from start to end
(`runs/022-eco-levels-whole-runs.rst`). Against release 1.0 it drops
a `LOAD_CODE` for a PC in training, as Chittoor-TRN interface, Partition
commands, requires (release 1.0's partition took it), names M6 and M7, where
the top's tree is routed, in the top's clock wire estimate (the router prices
the tree by its routing layers anyway, so this leaves the layout as it was),
and is judged against the planned sizes in the locked limits. The commits
after `5b47b2f` change only the pending rows (their wording, and two rows for
the top levels' levels checks, keys that no CI step reads), this README,
`doc/`, `runs/` and `tools/README.rst`. CI passed on `9707520` (27
passed, 0 failed, 28 minutes, beside a run of sign-off's ir check on the
top); the later commits change only this README, `runs/` and the wording of
one pending row.

| level | sign-off verdict |
| --- | --- |
| `trn_partition` | SIGNOFF OPEN, 27 passed, only size open (run 021) |
| `trn_top` | SIGNOFF OPEN, 27 passed, ir and levels open (levels because the partition is OPEN) (run 021) |
| `trn_partition-eco` (updated kit) | SIGNOFF OPEN, 28 passed, only size open (run 022) |
| `trn_top-eco` (updated kit) | SIGNOFF OPEN, 28 passed, ir and levels open (levels because the partition's ECO level is OPEN) (run 022) |

No level is signed off. At both kits the partition passes every check but
the size check, and the top every check but two: sign-off's static IR drop,
a fault of the check, and its levels check, which holds the top open while
the partition's run is OPEN.

| pending item | figure | cause |
| --- | --- | --- |
| `trn_partition` size, and `trn_partition-eco` on the same netlist | 138,717 cells as sign-off counts them (buffers and ties aside), against 105,000, 1.5 times the planned 70,000 (runs 021 and 022) | 33,434 flip-flops, most of them the search state that each of the 320 lanes keeps, and the kit's flip-flops have only an inverted output, so a register read as true costs an inverter too. The RTL was cut from 184,069 cells to about 137,000 without losing a function (runs 001 to 009), and a build with half the checkers was only 2% smaller |
| `trn_top` ir | 6.35% of VDD, 6.80% of VSS at sign-off, against 2.0% (runs 021 and 022) | a fault of the check: it draws each partition's whole power (137.3 mW) at one node at the partition's centre, so four point loads pull the grid down around them. The project's `ir-spread` check, the same static solve with each partition's power on its own straps as its own power run places it, stands in: it passes at 1.42% of VDD and 1.76% of VSS at the top's cells (1.42% and 1.40% on the partitions' straps; runs 021 and 022) |
| `trn_top-eco` ir | 6.38% of VDD, 6.84% of VSS, against 2.0% (run 022) | the same fault on the ECO level. `ir-spread` on the ECO databases passes at 1.42% and 1.76% (1.42% and 1.40%; run 022) |
| `trn_top` levels, and `trn_top-eco` levels | the partition's whole run is OPEN (size only), at both kits (runs 021 and 022) | follows from the partition's size row, and closes with it |
| partition insertion delay at SS | 215 ps mean (run 021), 220 ps on the ECO level (run 022), against 200 ps (223 and 227 ps in release 1.0, run 020) | the tree is balanced to the gated branches, five cells of 30 to 45 ps from a `BUFx4` at the port. A looser skew limit, a softer leaf slew and copies of the clock gates were tried, the best 8 ps lower. The flat timing of the whole block, with the top's registers within 14.8 ps of the partitions', meets setup and hold with this delay |

The ir rows were tried again with sign-off 1.6d in runs 014, 017, 019, 020,
021 and 022 with the same result.

On this design the kit-update ECO replaced every FAx1 (3,213 in the
partition, 170 at the top; no XOR2xp5 or XNOR2xp5 was used) with 3 and 18
further changes against limits of 6,419 and 2,463, left no banned cell,
kept the macros at their frozen places, and its netlists are proved equal
to the RTL.

The requirements plan about 70,000 instances a partition and 30,000 at the
top, 310,000 and 44 SRAMs for the block as placed. As placed the partition
holds 160,482 cells and the top 61,573 of its own (taps, fill and macros
aside), 703,501 for the block with its four partitions, and 44 SRAMs.

RTL freeze was declared at commit `4910bcf`. The RTL changes since are
commit `4414c5f`, for fault 19 of the design review and findings A-1 to A-5
of the review of the amendment, and commit `7184da0`, the `LOAD_CODE` mend.

### Release 1.0

Release 1.0 is commit `ebdd4ab`, whose `make signoff` from clean clones is
run 020 (`runs/020-release-run.rst`): `trn_partition` and
`trn_partition-eco` SIGNOFF PASS, `trn_top` and `trn_top-eco` SIGNOFF OPEN
with only the ir tool row, under the earlier limits, which set twice the
planned sizes as ceilings. Its partition does not ignore a `LOAD_CODE` for a
PC in training. CI passed on it (19 passed, 0 failed).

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
- The partition's bench runs take 52 to 64 s together (54 s in run 021's
  whole run of the partition), over the 40 s that sign-off advises.
  Sign-off notes this and judges nothing by it.
- The bench's check of every probe load takes step 0's start codes of a
  retrain as loaded, because the bench cannot know result bank 1's
  centers, so that one probe of a retrain is not checked.
- The top's setup margin at sign-off is +22.8 ps (+59.5 ps in release 1.0).
  Its worst path runs inside the repair mapper, whose capture register is
  clocked 60 to 70 ps before the launch register, through four hold
  buffers.

## Targets and results

Every figure is of the present design, from one build of it: run 021 built
both levels and the ECO and made the base levels' whole runs, run 022 the ECO
levels' whole runs and `make signoff` from start to end, whose own checks
gave the same figures as run 021's. The ECO figure is that of the updated
kit (M2 to M5 capacitance 10% higher, three cells banned).

| target | specification | base | ECO | source |
| --- | --- | --- | --- | --- |
| core clock, setup at SS | 1.45 GHz (689.6 ps), 20 ps uncertainty, 5% OCV | partition +27.2 ps, top +22.8 ps | partition +11.8 ps, top +17.7 ps | sign-off's slack check |
| hold at FF | 8 ps uncertainty | partition +9.6 ps, top +10.0 ps | partition +9.5 ps, top +10.1 ps | sign-off's slack check |
| link clock, setup | 1.0 GHz, 30 ps | met | met | sign-off's slack check at the top |
| slew, capacitance, port buffers | sign-off's electrical check | pass at both levels | pass at both levels | sign-off's electrical check |
| flat timing across the hierarchy | no negative slack, top registers within 30 ps | setup +17.8 ps at SS, hold +9.7 ps at FF, within 14.8 ps | setup +5.5 ps, hold +9.8 ps, within 17.6 ps | `make -f scripts/checks.mk flat-timing`, `make eco-checks` |
| UI compared a cycle, block | 5,120 | 5,120 (all 32 PCs comparing for 2,096 cycles) | same RTL | top bench at sign-off |
| UI compared a cycle, partition | 1,280 | 1,280 | 1,280 | partition and top benches at sign-off |
| step latency, last UI to next code | at most 7 cycles | 5 cycles | same RTL | assertion at every probe load in both benches |
| synthesized cells, partition | about 70,000 planned (sign-off allows 105,000) | 138,717 (open) | the same netlist (open) | sign-off's size check |
| synthesized cells, top's own | about 30,000 planned (sign-off allows 45,000) | 28,397 (28,407 with buffers and ties), 8 macros | the same netlist | sign-off's size check |
| instances as placed, taps and fill aside | about 310,000 and 44 SRAMs for the block | partition 160,482, top 61,573 of its own, block 703,501; 44 SRAMs | partition 166,862, top 61,907 | sign-off's placement check, `vt-share` |
| SLVT share | at most 25% of cells | partition 10.2%, top 7.0% | partition 10.2%, top 7.0% | `vt-share` on the final netlists |
| partition outline | fixed at freeze, die at most 45,140 um2 | 334.368 x 135.000 um, 45,139.7 um2, 72.8% utilization | kept | sign-off's design check |
| top outline | strip about 7:1, channels at most 10 um, die at most 268,620 um2 | 1,364.688 x 196.830 um (6.93:1), 268,612 um2, channels 8.2 um | kept | sign-off's design check |
| partition insertion delay at SS | at most 200 ps | 215 ps mean (open) | 220 ps mean (open) | sign-off's clocks check |
| router DRC | none | 0 at both levels | 0 at both levels | sign-off's routing check |
| static IR drop, partition | 1.0% | 0.62% VDD, 0.68% VSS | 0.63% VDD, 0.69% VSS | sign-off's ir check |
| static IR drop, top | 2.0% | 1.42% VDD, 1.76% VSS at the top's cells; 6.35% and 6.80% at sign-off (open, a fault of the check) | 1.42% and 1.76%; 6.38% and 6.84% at sign-off (open) | `ir-spread`, sign-off's ir check |
| power, workload at TT | none set | partition 137.3 mW, top 598.0 mW (estimates: typical SRAM views) | 138.0 mW, 601.3 mW | sign-off's power check |
| drc, lvs | no error beyond a stock block's | pass at both levels | pass at both levels | sign-off's drc and lvs on the windows it draws |
| gate simulation | the benches pass on the netlists | pass (partition 24 runs, top 8) | pass (partition 24 runs, top 8) | sign-off's gatesim check |
| mutants caught, partition | 85% of 30, 70% of 20 | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 | sign-off's mutants check |
| mutants caught, top | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | sign-off's mutants check |
| coverage | 90% of lines and branches | partition 99.1% and 97.6%, top 98.9% and 98.2% | partition 99.1% and 97.6%, top 98.9% and 98.2% | sign-off's coverage check |
| four-state check after reset | no control output unknown | 9 control outputs known in every cycle at both levels | same RTL | `make -f scripts/checks.mk xcheck` |
| scan shift through every chain | every chain shifts | partition 16 chains, 33,434 flops; top 72 chains, 145,212 flops | the same chains | `scan-shift` on the final netlists |
| equivalence, netlist to RTL | proved | proved at both levels | proved at both levels | sign-off's equiv and rtl checks, the project's proof |
| kit-update ECO changes | within 4% of the frozen instances beyond the replacements | | partition 3 of 6,419, top 18 of 2,463; no banned cell left | `make eco-checks` |
| sign-off | SIGNOFF PASS at every level | partition OPEN (size), top OPEN (ir, levels) | partition OPEN (size), top OPEN (ir, levels) | `signoff run` |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs, at both levels, the sign-off command's lock, design and bench
checks with mutants and line and branch coverage, the flow at full size, the
goals on a bench run together with the routed outline,
the early sign-off run on each placed level, the macro, supply and crossing
checks, the routing gate (signal nets without wires and the router's
violations), the setup slack at SS and the hold slack at FF of each mode,
each gate against `signoff/pending`, the equivalence of the last netlist
with the RTL, the half-rate partition bench, the floorplan and scan check,
and bad inputs that the floorplan, routing and hold gates must fail, and
closes with a line `N passed, N failed`. The routing gate does not see a net
that has wires but misses a pin; sign-off's routing check, which `make
signoff` runs, does.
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
also uses OpenROAD (pictures, the slack, hold and routing gates, netlists from DEF, the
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
