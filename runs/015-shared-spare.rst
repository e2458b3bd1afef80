The shared spare, and the partition's phy outputs sized for the top
=====================================================================

Both levels were rebuilt on the RTL after freeze for fault 19 of the design
review (commit ``4414c5f``, with the tests of ``e46eb8f``), and synthesized
at high effort. Sign-off ran in partial runs only (slack and electrical at
both levels, bench at both levels). Neither level's whole run was repeated,
so the figures of the other checks are still those of runs 013 and 014. The
project's own checks ran on the final netlists and parasitics of the build
of commit ``7f634f7``, except ``ir-spread``, which reads the power of whole
runs.

Cell count
----------

The new ranking adds about 140 flops a PC (the step's own narrow lanes, the
other direction's lanes, the byte tallies) and its compare logic. At the
default effort synthesis gave 143,364 cells, over the specification's
ceiling of 140,000. One register was saved by keeping read's best-step
lanes in the register that ``MASK`` loads (141,462), and high effort gave
137,845 on the same RTL (136,232 against 136,680 on the RTL before the
change). The cell count moves by several thousand with small edits of
the text, so the margin of 2,155 cells is not a large one.

The top's phy outputs
---------------------

On the first rebuild the top's flow missed setup by 7.9 ps on ``phy_dly_code``
outputs of partition 2 (run 014: +7.4 ps in the flow). The path::

     333.01   u_part2/core_clk (trn_partition)
     827.25   u_part2/phy_dly_code[1578] (trn_partition)
     847.87   phy_dly_code[6058] (out)
     839.95   data required time

The partition's arc from its clock pin to that output was 494 ps, and in the
partition itself the path had 55.9 ps to spare, so the flow had left it at
its smallest sizes (an ``INVx1`` with a 157 ps slew into the port buffer).
At the top the partition's clock pin leads the top's registers by less than
the partition's own insertion delay, and that difference comes out of the
top's port budget. The partition's flow now holds its phy outputs 90 ps
inside their budget (``FLOW_PHY_OUTPUT_MARGIN``), which sign-off does not
see, and the top then met with room.

======================================  ===============  ===============
figure                                  first build      ``7f634f7``
======================================  ===============  ===============
partition flow setup SS / hold FF (ps)  +19.4 / +10.1    +20.1 / +9.7
top flow setup SS / hold FF (ps)        -7.9 / +6.9      +20.3 / +10.1
partition sign-off setup / hold (ps)    +26.8 / +9.6     +26.1 / +9.6
top sign-off setup / hold (ps)          not run          +59.5 / +10.0
SLVT share, partition / top             not run          10.5% / 7.0%
======================================  ===============  ===============

Own checks on ``7f634f7``
-------------------------

::

  PASS flat-timing setup/func/SS: worst slack 20.1 ps, TNS 0.0 ps, 0 failing endpoints
  PASS flat-timing skew/func/SS: top registers 23.6 ps from the partitions' at worst, limit 30 ps
  PASS flat-timing hold/func/FF: worst slack 9.7 ps, TNS 0.0 ps, 0 failing endpoints
  PASS flat-timing setup/shift/SS: worst slack 295.3 ps, TNS 0.0 ps, 0 failing endpoints
  PASS xcheck trn_partition: 9 control outputs known in all 264 cycles checked
  PASS xcheck trn_top: 9 control outputs known in all 264 cycles checked
  PASS scan-shift trn_partition: 16 chains, 33434 flops, 64 bits through each
  PASS scan-shift trn_top: 72 chains, 145212 flops, 64 bits through each

Global routing ends with 1 to 3 tracks short at the top, which detailed
routing clears; neither level has a router violation. In CI's source run the
partition's mutants fell from 17 to 16 of 20 among control mutants (80%,
limit 70%) with 29 of 30 in all; the top has 26 of 30 and 19 of 20. The
top's survivor at the link relay's ``in_ready`` reset value changes only the
partition's ``res_ready`` pin and the arbiter's ready inside the top while a
relay is in reset; both relays leave reset two cycles after every command
source, and the first command reaches a relay 26 cycles after its reset
ends, so no port-level test can reach it.

Not run: the whole sign-off of either level, the partition's clock arrival
(its insertion-delay row keeps the figure of run 014), power, IR, drc, lvs,
gate simulation and the constraint audit on this layout.
