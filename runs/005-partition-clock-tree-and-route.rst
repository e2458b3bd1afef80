Clock tree and routing of the partition
=======================================

The placed partition went on through the clock tree, repair at the slow and
fast corners, global routing, detailed routing with one repair round on
extracted wires, fill and the GDS merge. The last run took the partition RTL
of commit ``c1fe477`` and needed 6.5 minutes from synthesis to the abstract
on 8 threads. The sign-off figures below are of the run before it, on the RTL
of commit ``50a854e`` with the same flow.

Results
-------

=================================  ===============  =================
figure                             last flow run    sign-off (slack,
                                                    electrical)
=================================  ===============  =================
stage reached                      fill, GDS,       routed DEF
                                   abstract
worst setup slack, SS (ps)         +21.2            +31.9
total negative slack (ps)          0                0
worst hold slack, SS (ps)          +20.7            +23.5
worst hold slack, FF (ps)          +9.8             +9.1
global route overflow              0                
router DRC violations              0                
slew, capacitance, port buffers    no violator      all pass
standard-cell area (um2)           35,247 (72%)     
instances without fill             194,415          
fill cells                         482,708          
LVT / RVT / SLVT                   19.3 / 71.4 /    
                                   9.3 %
=================================  ===============  =================

The flow's slack is its own extraction with the platform's rules, and
sign-off's is 10 ps better in setup and within 1 ps in hold. The worst setup
path at sign-off runs inside a search unit (``fail_q`` to ``code``), and the
worst hold path is a scan input in a counter bank (``slot`` to
``enable_q``).

Clock tree
----------

The tree is built of SLVT ``BUFx12f``, ``BUFx16f`` and ``BUFx24`` with the
clock wires estimated on M5 and the trunk on M5 and M6, clusters of up to 64
sinks and a skew limit of 25 ps. The SRAMs' clock pins are taken off the net
before the tree is built. The first attempt then joined each SRAM to the leaf
net of the nearest register, and its 25 fF pin slowed that leaf: the SRAM was
clocked at 307 ps and that leaf's registers at up to 279 ps, against 250 ps
for the rest. Each SRAM now gets a buffer of its own, a copy of that leaf
buffer fed from the same net, and the SRAMs are clocked at 233 to 244 ps with
the registers at 225 to 248 ps (late, SS).

The insertion delay was judged on the placed partition with estimated wires,
as the mean arrival at the registers at SS:

===================================================  ===========
tree                                                 mean (ps)
===================================================  ===========
cells chosen by the tree builder                     410
SLVT BUFx12f and BUFx16f                             245
SLVT BUFx12f, BUFx16f, BUFx24                        247
the same, trunk on M5 and M6                         234
the same, slew aim 60 ps                             267
the same, diameter 60 um and buffers 150 um apart    235
the same, clock gates copied to the leaves           226
===================================================  ===========

The tree has six buffer levels down to an ungated register, of 30 to 45 ps
each, and the gated branches have four, the clock gate and two more. The
root drives only two branches, so one level is spent on the first split.
Copies of the clock gates would shorten the gated branches by about 9 ps, but
they add 679 gates that the equivalence proof would have to pair with the
RTL's, so they were not taken.

After routing, the mean arrival at SS is 218.5 ps from the port, which the
constraints drive with a ``BUFx4``, and 142.8 ps at FF. The abstract, written
from the pin with no driver, gives 181 ps early and 213 ps late at SS, so
about 197 ps midway. The partition therefore meets the specification's
200 ps from its pin with about 3 ps to spare, and misses it by 18 ps when the
driver's delay into the root is counted.

Routing
-------

Global routing on M2 to M6 ended without overflow after three rounds. The
tightest place is at the west pins of the middle SRAM pair (123% of what
detailed routing can fill, 3.9% of the die above 100%), and detailed routing
cleared it: 17,539 violations in the first iteration, none from the sixth. The
repair round on extracted wires inserted 484 hold buffers and routed them
with no violation. ASAP7's technology LEF states no antenna rules, and
``check_antennas`` found none.

Hold repair inserted 6,498 buffers over the stages: 3,053 after the tree,
2,963 on the global routes and 484 on the extracted wires. Of the last buffer
before each load, 3,211 drive the scan input of the next flop on a chain,
1,519 a data input and 185 an SRAM input, which needs 50 ps. Another 1,144
drive a further hold buffer.

Not checked
-----------

No whole sign-off was run: drc, lvs, power, IR, placement, routing and the
rest are unjudged on this layout. The partition's share of the clock is
timed with the fakeram's typical view at every corner. The shift mode was
not repaired by the flow, whose scan input hold checks are the same in both
modes, and sign-off found it met.
