Clock tree and routing of the top
=================================

The top went through the same stages as the partition (run 005), on the
abstract of the routed partition: clock trees, repair at SS and FF, global
routing on M2 to M7 under the M7 blockage stripes, detailed routing with one
repair round on extracted wires, fill and the GDS merge with the partition's
own GDS. The first routed top took the top RTL before the link relays, and
the later ones that of commit ``310e97b``, with the relays held above the
partitions' pins (run 006). Four faults were found on the way, each mended in
the flow.

PHY outputs over-repaired for hold
----------------------------------

The first routed top missed setup by 9.5 ps (1,105 ps in all) on 1,065 PHY
outputs of the partitions, each with hold buffers behind the top's port
buffer:

::

    307.25  u_part2/core_clk (trn_partition)
    400.71  u_part2/phy_dly_code[775] (trn_partition)
     31.18  output10078/Y (BUFx2_ASAP7_75t_R)
     28.85  hold26375/Y (BUFx2_ASAP7_75t_R)
    ...     three more hold buffers, 110 ps
            phy_dly_code[5255] (out)
     -9.48  slack (VIOLATED)

At FF the same output then met hold by 73.7 ps. The buffers had been put in
after the clock tree, on wires estimated from the placement, which made the
top's reference registers later than the routed tree does. A repair round on
the extracted wires after detailed routing, whose changes are routed again,
took setup to +3.3 ps with hold at +9.9 ps. Both levels now run that round.

Slew of the scan enable
-----------------------

Sign-off then found 237 pins over the slew limit at SS, all on one branch of
the scan enable's buffer tree (``rebuffer18906/A`` 384 ps against 320 ps),
which the flow had reported clean. The constraints hold ``scan_en`` by case
analysis in both modes, and the flow's timer then leaves the slew of its nets
unchecked, while sign-off checks them. The flow now repairs slew and load
with the enable free, after the tree, on the global routes and on the
extracted wires, and reports its limits the same way. On that layout the
round on extracted wires found six nets and put in 63 buffers, and the next
sign-off run found no pin over.

Overflow at two partition pins
------------------------------

On the partition RTL of commit ``4680ed6`` global routing ended with an
overflow of 3 tracks on 2 gcell edges, which detailed routing then cleared.
The congestion report names the nets into the clock pins of ``u_part2`` and
``u_part3``:

::

    violation type: Vertical congestion
        srcs: net:clknet_leaf_3_core_clk
        comment: capacity:1 usage:3 congestion:2
        bbox = (876.0900, 144.2100) - (876.6600, 144.7800)

The clock pin lies on M5 among the ``cmd_`` and ``res_`` pins, where the
gcell at the partition's edge has one or two free tracks, and the tree gives
the nets into blocks its double-width, double-spacing rule. Those four nets
now keep the plain rule, and both global routes of that layout ended without
overflow. Global routing now stops the flow where overflow is left.

Balance of the partition pins
-----------------------------

``core_clk`` comes in at the middle of the north edge. The tree builder
treats each partition's clock pin as a sink that is late by the partition's
own insertion delay, as the abstract states it, and builds a trunk of seven
or eight SLVT buffers (``BUFx12f`` to ``BUFx24``) from a root at x 700 um
along the bottom of the north band (y 147 to 160 um) to the four pins. It
left the inner partitions 23 ps earlier than the outer ones, so that their
registers were clocked up to 30 ps before the top's own. Each pin that the
clock reaches over 10 ps before the latest one now gets a buffer in front of
it, and the inner two got two each:

=======================================  ==============  ==============
midway arrival at SS (ps), routed        before          after
=======================================  ==============  ==============
partition pins                           245 to 268      260 to 277
partitions' registers (pin + 197 ps)     442 to 465      457 to 474
top's registers, mean                    472             473
largest gap to the top's registers       30              16
=======================================  ==============  ==============

At FF the largest gap is 12 ps. The estimate at the tree put the four pins
within 9 ps, and routing made the path to ``u_part0`` faster than estimated,
so 17 ps remain between the pins. ``cfg_clk`` has a tree of its own, with its
918 sinks between 124 and 127 ps at SS, and the scan enable has had its
buffer tree since placement.

Results
-------

Last flow run, on the partition RTL of commit ``80d85bb`` and the top RTL of
commit ``310e97b``:

=================================  ======================
figure                             trn_top
=================================  ======================
stage reached                      fill, GDS, abstract
worst setup slack, SS (ps)         +26.8
total negative slack (ps)          0
worst hold slack, FF (ps)          +10.8
global route overflow              0
router DRC violations              0
die (um)                           1,380.2 x 199.0
area over the core                 72%
hold buffers                       6,171
LVT / RVT / SLVT (top's cells)     11.6 / 73.6 / 14.8 %
=================================  ======================

Sign-off's slack and electrical checks on these layouts are in run 008.

Not checked
-----------

No whole sign-off was run. The top is timed through the partition's Liberty
views, not flat, so paths inside the partitions are left to the partition's
own run, and the partitions' internal tree enters only as the abstract's
early and late figures.
