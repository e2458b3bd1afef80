Routed levels in sign-off's slack and electrical checks
=======================================================

Both levels were built from synthesis to GDS, abstracts and hand-off views
with the flow of commit ``9b016c2``, on the partition RTL of commit
``80d85bb`` and the top RTL of commit ``310e97b``, in about 8 minutes for
both levels on 8 threads. Sign-off's ``slack`` and
``electrical`` checks then ran on copies of the two routed DEFs and of the
partition's abstract, in 16 minutes for the partition and 24 for the top.

Results
-------

=================================  ================  ================
figure                             trn_partition     trn_top
=================================  ================  ================
synthesized cells                  146,829           
die (um)                           338.3 x 136.6     1,380.2 x 199.0
setup slack at SS, flow (ps)       +20.8             +26.8
setup slack at SS, sign-off (ps)   +27.9             +35.4
total negative slack (ps)          0                 0
hold slack at FF, flow (ps)        +9.7              +10.8
hold slack at FF, sign-off (ps)    +9.5              +10.2
hold slack at SS, sign-off (ps)    +25.6             +26.0
slew, capacitance, port buffers    all pass          all pass
global route overflow              0                 0
router DRC violations              0                 0
standard-cell area (um2)           32,392            
area over the core                 72%               72%
instances, fill aside              172,125           
hold buffers                       4,988             6,171
LVT / RVT / SLVT                   19.3 / 72.2 /     11.6 / 73.6 /
                                   8.5 %             14.8 %
=================================  ================  ================

The worst setup path of the partition runs inside a search unit
(``anchor_q`` to ``code``), and that of the top inside a link relay
(``count`` to ``in_ready``). The worst hold paths are scan inputs between
neighbouring flops at both levels. In the shift mode the hold figures are
the same, and setup is met by 4.7 ns in the partition and by 312 ps at the
top, where the clock crossings keep their bound of one functional period. Both levels keep more than the 15 ps of setup
margin at SS that the kit update is to take up.

Sign-off failed each check only on its pending rows, under which nothing
fails any more: ``trn_partition:slack:setup/func/*``,
``trn_*:slack:hold/*`` and ``trn_*:electrical``.

Clock trees
-----------

=====================================================  ================
figure                                                 value at SS (ps)
=====================================================  ================
partition, mean arrival from its pin (abstract)        197
partition, latest register, late (abstract)            215
partition, mean arrival from a BUFx4 at the port        219
top, partition pins, midway                            260 to 277
top, own registers, mean                               473
top, largest gap of a partition's registers to them    16
=====================================================  ================

The partition's insertion delay meets the specification's 200 ps as the
abstract carries it, from the pin, with 3 ps to spare. The same tree misses
it by 19 ps when the constraints' ``BUFx4`` driver into the root is counted.
Over the partition RTL of the last four runs the figure from the pin moved
between 197 and 219 ps as the registers moved. The tree's depth is set by the gated
branches: four buffers to the clock gates, the gate, and two buffers under
it.

Not checked
-----------

No whole sign-off was run, so routing, antennas, power, IR drop, drc, lvs,
clocks, corners, parasitics, placement and the rest stay unjudged on these
layouts, and the GDS of both levels has been checked only by the merge
script's own counts. The top is timed through the partition's Liberty views
and not flat. Figures that touch the SRAMs rest on their typical view.
