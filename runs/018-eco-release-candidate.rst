Kit-update ECO on the release candidate, and the hand-off views
=================================================================

The ECO ran on the routed databases of the release candidate, the flow's
build of RTL ``4414c5f`` with the layout scripts of commit ``7f634f7``
(run 015), on 4 threads: ``make eco-kit eco-counts eco-signoff-config
eco-partition eco-abstract eco-top`` took 3 minutes 31 seconds and peaked at
4.3 GB. ``make eco-frozen-timing`` and ``make eco-checks`` followed, then
sign-off's slack and electrical checks on both ECO levels in partial runs,
and ``make handoff`` wrote the views of both levels before and after the
ECO in 3 minutes.

The frozen netlists hold 3,277 FAx1 in the partition (2,189 L, 523 R,
565 SL) and 158 at the top, and no XOR2xp5 or XNOR2xp5, which the flow's
don't-use list already bars. ``signoff/trn_partition-eco.toml`` and
``signoff/trn_top-eco.toml`` were generated again from these netlists, so
their ``except`` lists name the 3,277 and 158 removed instances.

==========================================  ==============  ==============
figure                                      partition       top
==========================================  ==============  ==============
frozen, setup SS / hold FF, released rules  +20.1 / +9.7    +20.3 / +10.1
frozen, setup SS / hold FF, updated rules   +16.8 / +9.6    +34.9 / +10.3
cells added in place of FAx1                9,801           455
setup SS after the split (layout tool)      -2.9            +1.9
changes beyond the replacements             12 resized      8 added,
                                                            1 resized
limit, 4% of frozen instances               6,399           2,558
frozen instances moved                      0               0
ECO, setup SS / hold FF (layout tool)       +5.2 / +9.6     +8.3 / +10.3
sign-off setup SS / hold FF (ps)            +11.5 / +9.4    +55.6 / +10.1
sign-off electrical                         pass            pass
SLVT share                                  10.7%           7.0%
==========================================  ==============  ==============

::

  PASS banned-cells trn_partition: no banned instance
  PASS banned-cells trn_top: no banned instance
  PASS eco-changes trn_partition: 12 instances changed beyond the banned replacements, limit 6399 (4% of 159976)
  PASS eco-macros trn_partition: 10 macros at their frozen places and orientations
  PASS eco-changes trn_top: 9 instances changed beyond the banned replacements, limit 2558 (4% of 63951)
  PASS eco-macros trn_top: 8 macros at their frozen places and orientations
  PASS flat-timing setup/func/SS: worst slack 5.2 ps, TNS 0.0 ps, 0 failing endpoints
  PASS flat-timing hold/func/FF: worst slack 9.6 ps, TNS 0.0 ps, 0 failing endpoints
  PASS flat-timing skew/func/SS: top registers 26.5 ps from the partitions' at worst, limit 30 ps
  PASS scan-shift trn_partition: 16 chains, 33434 flops, 64 bits through each
  PASS scan-shift trn_top: 72 chains, 145212 flops, 64 bits through each
  trn_partition: EQUIVALENT (exit 0)
  trn_top: EQUIVALENT (exit 0)
  FAIL ir-spread: missing build/signoff/trn_partition-eco/power/instances.tsv

The capacitance rise costs the partition 3.3 ps before any edit and the
rebuilt adders 19.7 ps more, of which the repair wins back 8.1 ps. Its
worst path after repair
runs from a counter slot through a chain of rebuilt carries (MAJIxp5, then
MAJx2) into the PC's result SRAM, and the repair's 5 ps setup margin stops
there. Sign-off, which times that SRAM on its typical view derated, finds
11.5 ps. At the top the capacitance rise moves the worst path to the
partition boundary, which the partition's ECO abstract now describes, and
sign-off finds 55.6 ps.

Sign-off then ran whole on the partition's ECO level, on 2 cores with
``--record``. The first run failed the frozen check on two kept instances
that the timing repair had resized and legalization had moved:

::

  FAIL  frozen       5 of 6 items passed, 862 s
        fail placement: 2 changes: g_pc[6].u_bank.flush_a[0]$_DFFE_PP_ (was 270.378 116.37 R180, is 271.134 117.45 R180), g_pc[7].u_bank.slot[1]$_DFF_P_ (was 315.738 130.41 MX, is 314.442 128.79 MX)

``eco/signoff_config.py`` now reads the frozen and ECO DEFs as well and lists
such instances under the frozen exceptions with their reason, and
``eco/changes.py`` still counts them against the 4% limit. The second run
gave:

::

  PASS  frozen       6 of 6 items passed, 1058 s
  PASS  slack        36 of 36 items passed, 3078 s
  PASS  drc          3 of 3 items passed, 9601 s
  PASS  mutants      2 of 2 items passed, 10420 s
  SIGNOFF PASS trn_partition-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The partition's ECO level is signed off against the updated kit. The top's
ECO level has had only the partial run, and the ``ir-spread`` check of the
ECO, which reads the power of both ECO levels' whole runs, has not run.

The hand-off
------------

``make handoff`` wrote 52 views into ``build/handoff``, 13 for each level
and variant, and its check passed:

::

  PASS handoff: 52 views present, 44 text views name none of /opt/orfs/flow, /opt/pdk, /opt/

Its bad case, an SDC that sources a file under ``/opt/``, fails the check
(``make -f scripts/checks.mk checks-cases``).
