First synthesis of both levels
==============================

Both levels were synthesized at full size (320 lane checkers) at the SS corner
with the slow NLDM Liberty of the LVT, RVT and SLVT cells, and the floorplans
were sized from the result. The partition's RTL is that of commit ``1bd0374``,
the top's that of commit ``884d95c``. The top was synthesized against the
slow-corner abstract of the placed partition.

Cell counts
-----------

=========================  ==============  ==============
figure                     trn_partition   trn_top
=========================  ==============  ==============
cells                      184,069         20,308
registers                  34,205          7,867
clock gates (ICGx1)        8               128
macros and blocks          10 SRAMs        4 SRAMs, 4 partitions
standard-cell area (um2)   25,028.9        3,568.4
LVT / RVT / SLVT cells     13.6 / 74.7 /   3.9 / 93.0 /
                           11.7 %          3.1 %
estimate of the clock      missed by 68 ps missed by 10 ps (core_clk),
                                           2 ps (cfg_clk)
=========================  ==============  ==============

The partition is 2.6 times the planned 70,000 instances. A synthesis of the
same RTL with every module kept shows where the cells are (instances times
cells of one copy, rounded):

=================  ======  ===========  =========
unit               copies  cells each   cells
=================  ======  ===========  =========
``search_unit``    320     351          112,300
``pre_counter``    320     81           25,900
``pc_ctrl``        8       3,170        25,400
``prbs_gen``       32      430          13,700
``counter_bank``   8       970          7,700
``lane_checker``   320     18           5,600
``byte_timer``     32      170          5,500
``part_ctrl``      1       5,030        5,000
=================  ======  ===========  =========

The search units alone hold more cells than the plan gave the whole
partition. The count is under the locked ceiling of 140,000 times 1.5, but well
over the 110,000 cells a level that the sign-off machine is known to fit.

Floorplan sizes
---------------

The partition core is the synthesized standard-cell area, one BUFx2 for each of
the 3,991 ports but the clock (290.9 um2) and the ten SRAMs by their LEF
(7,022.4 um2), over the starting utilization of 63%:

    (25,028.9 + 290.9 + 7,022.4) / 0.63 = 51,337 um2

At 5:2 this is 358.2 um by 143.3 um. The width is rounded up to 358.56 um,
a whole number of 0.432 um steps (the common step of the sites and of the M3
and M5 tracks), so that copies of the partition put their pins on the top's
tracks. The height is 531 rows (143.37 um). With 1.08 um margins the die is
360.72 um by 145.53 um (2.48:1).

The SRAM pairs stand flush with the north core edge over the centres of their
PCs' columns (an eighth of the width each), the result pair in the middle.
The pairs next to the middle one are moved outward until their channel to it is
16 um, which leaves the channels at 28.1, 51.6, 16.0, 16.0, 51.6 and 28.1 um
from west to east.

The top core is four partitions and three channels of 8.208 um (19 steps of
0.432 um): 4 x 360.72 + 3 x 8.208 = 1,467.50 um. The height is the larger of a
seventh of the width (209.6 um) and the south band, the partition and the
north band (5 + 145.53 + 48 = 198.5 um), so 209.79 um (777 rows) and a north
band of 59.1 um. The die is 1,470.10 um by 211.95 um (6.94:1). The middle of
the north band, between the SRAMs, is sized for the top's own cells at half
density: 3,587.5 / (59.13 x 0.5) = 121.3 um.

These sizes are twice the plan's (278 um by 111 um, and 1,136 um by 164 um),
because the partition is.

Not checked
-----------

The top's figures rest on an abstract of a placed, unrouted partition whose
timing arcs have ideal clocks. Neither netlist was proved against its RTL in
this run.
