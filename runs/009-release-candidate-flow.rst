Both levels after the cell reduction
====================================

Both levels were built from synthesis to the routed database, the GDS and the
partition's abstract with the flow of commit ``9b016c2``, on the partition RTL
of commit ``f6c71c5`` (the last of the cell reductions) and the top RTL of
commit ``310e97b``, in 4 minutes 55 seconds on 8 threads. The figures are the
flow's own, at SS for setup and FF for hold, on its extracted wires. No
sign-off check was run on this layout.

=================================  ================  ================
figure                             trn_partition     trn_top
=================================  ================  ================
synthesized cells                  136,680           27,555
registers                          32,620            11,344
die (um)                           334.4 x 135.0     1,364.7 x 196.8
worst setup slack, SS (ps)         +16.1             +10.8
total negative slack (ps)          0                 0
worst hold slack, FF (ps)          +10.4             +9.9
router DRC violations              0                 0
area over the core                 72%               72%
LVT / RVT / SLVT                   19.8 / 72.8 /     9.0 / 72.9 /
                                   7.3 %             18.0 %
=================================  ================  ================

The partition lost 30,583 cells against run 003 (167,263) and 10,149
against run 008 (146,829). The partition RTL commits from ``fa13483`` to
``f6c71c5`` give the count of each step: one pattern generator a PC, one
probe timer a PC, center words taken from the start codes, a window budget
counted down, a wrapping flush count, and clock gates in place of the hold
multiplexers of the search state. It is still over the 110,000 cells a level
that the sign-off machine is known to fit.

The top's outline follows the smaller partition, so the bump feed points in
``signoff/trn_top.bumps.toml`` were generated again from this placement.

Sizing parameter
----------------

A synthesis of the partition RTL of commit ``bd6590c`` with registers free to
merge, 4 threads and only the core clock constrained gave 152,606 cells and
33,382 registers with 320 checkers, and 150,037 cells and 33,456 registers
with 160 (``LANES_PER_CHECKER`` = 2). The 160-checker build keeps both lanes'
search state, so halving the checkers saved 1.7% of the cells. That is why
the sizing parameter stays at 320.

Not checked
-----------

No whole sign-off run was made of either level. Slack and electrical were
last judged by sign-off in run 008, on the RTL before the last three partition
commits.
