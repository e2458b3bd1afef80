Chittoor-TRN integration notes
==============================

``trn_top`` is the eye-training engine of one HBM3 stack, and the die holds
eight copies of it, one beside each stack's PHY. The block is a strip of
1,364.7 x 196.8 um (fixed at RTL freeze) that abuts the PHY along its south edge and takes its
configuration from the control NoC on its north edge. Its design is given in
Chittoor-TRN specification, and what is seen at its ports in Chittoor-TRN
interface.

Ports and edges
---------------

========================================  ======  ======  ====================
ports                                     edge    pins    placement
========================================  ======  ======  ====================
``phy_`` (all)                            south   15,300  in lane order, under
                                                          partition ``L / 320``
``core_clk``                              north   1       center of the edge
``cfg_rx_valid``, ``cfg_rx_data``,        north   132     near the center
``cfg_rx_ready``, ``cfg_tx_valid``,
``cfg_tx_data``, ``cfg_tx_ready``
``cfg_clk``, ``core_rst_n``,              north   3       near the center
``cfg_rst_n``
``scan_en``, ``scan_in``, ``scan_out``    north   145     north edge
========================================  ======  ======  ====================

Each ``phy_`` bus is cut into four slices, and slice ``p`` is served by
partition ``p`` (``u_part0`` at the west end). A lane's capture and delay-code
pins lie together, directly under the logic that serves it, so the PHY should
present lane ``L`` at the same position along the edge. The exact pin
positions and layers are in the block's LEF. Every input goes through a
buffer to a register and every output comes from a register through a
buffer.

Clocks
------

==============  ========================  =================  ===============
clock           frequency                 source             I/O budget
==============  ========================  =================  ===============
``core_clk``    1.45 GHz (689.6 ps)       the chip's core    275 ps each way
                                          clock, which also  on ``phy_``
                                          times the PHY
``cfg_clk``     1.0 GHz                   the control NoC    500 ps each way
                                                             on ``cfg_``
==============  ========================  =================  ===============

The two clocks are asynchronous to each other. The ``phy_`` budgets count
from the mean arrival of ``core_clk`` at the block's registers, so the chip's
clock tree must bring ``core_clk`` to the PHY's registers and to the block's
registers at the same time. The block's insertion delay is given in its
Liberty views, so that the chip's tree can balance it. On the routed
present design, timed flat at SS (run 021), the top's own registers are
clocked 394 to 489 ps after the ``core_clk`` port and the partitions'
registers 387 to 485 ps. The top's trunk brings the partitions' clock pins to
230 to 301 ps, and a partition's tree takes 215 ps on average from a
``BUFx4`` at its pin (run 021).
In scan shift both clock ports run at 100 MHz as unrelated clocks.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low, asserted asynchronously and
released through synchronizers inside the block. They are independent and
can be released in either order. Because the block's logic sees a reset
only at clock edges, both clocks must run while a reset is low, for the
length given in Chittoor-TRN specification, Resets.

At power-up both resets are asserted with the clocks running and then
released. The block raises ``cfg_rx_ready`` once both have passed their
synchronizers, and the first request may be sent then, usually a ``TRAIN``.
A boot training run takes about 34 us at the register reset values
(Chittoor-TRN specification, Length of a run).

A core reset alone aborts training but leaves the PHY's delays, Vref and
repairs as they were, because the PHY's load strobes stay low. Its SRAMs keep
the trained codes and repairs, so after a reset of the PHY a ``RESTORE``
request reloads them without training. A link reset alone resets the link's
framing, and training goes on. What each reset does at the ports, including
the answers to requests that were in flight, is listed in Chittoor-TRN
interface, Resets.

Configuration link
------------------

The link is a pair of 64-bit valid/ready word links in the ``cfg_clk``
domain, registered at the block's pins. A word is transferred in every cycle
in which ``valid`` is high, and ``ready`` is a permission that the sender
must have seen two cycles earlier. Every request is a header and a data word,
and is answered by exactly one response of a data word and a trailer, in
request order, with the request's tag in the trailer. The protocol, the
packet formats and the registers are in Chittoor-TRN interface, Link protocol,
Configuration packets and Registers.

Hand-off views
--------------

``make handoff`` builds the views of both levels, before and after the
kit-update ECO, into ``build/handoff/VARIANT/LEVEL/``: ``VARIANT`` is
``base`` for the signed-off databases of the frozen design and ``eco`` for
the same databases after the ECO (Chittoor-TRN specification, Kit-update
ECO), and ``LEVEL`` is ``trn_top`` or ``trn_partition``. Each file is named
after its level, say ``trn_top.ss.lib``. The top's views are the ones to
integrate, and its GDS contains the four partitions. The partition's views
are its hardened abstract as the top uses it, before and after the ECO.
The make target rebuilds whatever is missing or out of date, the ECO
included, and ends with ``scripts/handoff_check.py``: every view must be
present and not empty, and no text view may name a path of the installed
kit or flow. It then writes ``MANIFEST.sha256`` with the sum of every view.

=============  =========================  ========================  ==========================
view           file                       written by                checked with
=============  =========================  ========================  ==========================
database       ``LEVEL.odb``              the final stage           the layout checks of
                                          (``route-partition``,     sign-off read its DEF and
                                          ``route-top``) or the     GDS, written from it in
                                          ECO (``eco-partition``,   the same session
                                          ``eco-top``)
DEF            ``LEVEL.def``              as the database           sign-off: placement,
                                                                    routing, power grid, IR,
                                                                    crossings, slack and
                                                                    electrical (parasitics
                                                                    extracted from it)
GDS            ``LEVEL.gds``              ``gds-partition``,        sign-off: drc and lvs;
                                          ``gds-top``,              the top's holds the
                                          ``eco-partition``,        partition's GDS of the
                                          ``eco-top``               same variant
abstract       ``LEVEL.lef``              ``abstract-partition``,   the partition's: the
                                          ``abstract-top``,         top's flow, sign-off and
                                          ``eco-abstract``,         GDS merge read it; the
                                          ``eco-abstract-top``      top's: not read by any
                                                                    check
timing         ``LEVEL.ss.lib``,          as the abstract, each     the partition's: the
               ``LEVEL.tt.lib``,          corner in a session of    top's slack and electrical
               ``LEVEL.ff.lib``           its own                   at sign-off read them;
                                                                    the top's: not read by
                                                                    any check
netlist        ``LEVEL.v``                as the database           sign-off: equivalence with
                                                                    the RTL and the gate-level
                                                                    bench; the project's
                                                                    equivalence proof, scan
                                                                    shift and flat timing
parasitics     ``LEVEL.ss.spef``,         ``handoff``, from the     none; sign-off extracts
               ``LEVEL.tt.spef``,         database                  its own with the same
               ``LEVEL.ff.spef``                                    rules
constraints    ``LEVEL.func.sdc``,        ``handoff``, by the       none; sign-off reads the
               ``LEVEL.shift.sdc``        timer on the database     constraints in
                                                                    ``constraints/`` from
                                                                    which these are written
=============  =========================  ========================  ==========================

The parasitics are extracted by ``flow/handoff/write_spef.tcl`` and the
constraints written by ``flow/common/write_sdc.tcl``.
The kit has one set of extraction rules for every corner, so the three SPEF
files of a level and variant hold the same parasitics, each under its
corner's name; the ECO's are extracted with the updated kit's rules, with
10% more capacitance on M2 to M5. The SDC files are written by the timer
from the block's own constraints, with the clock tree's arrivals at the
port registers resolved into numbers, for each mode; the written reason of
every timing exception is in ``constraints/``. The crossings between
``core_clk`` and ``cfg_clk`` are bounded inside the block and need nothing
from the chip.

Which figures are estimates:

- The SRAMs have a typical view only. Every path to or from an SRAM, at SS
  and at FF, is timed on that view derated by 10% at SS, and the SRAMs'
  power is that of the typical view, so slack on those paths and every power
  and IR figure are estimates in that share. The same holds for the
  partition's Liberty views, whose arcs through the SRAMs come from that
  view.
- The top's figures at sign-off (slack, electrical, power, IR) time or load
  the partitions through their abstract: the partition's Liberty view for
  each corner and, for power, the partition's own sign-off run. The
  project's flat timing, which reads both netlists and both sets of
  parasitics, is the check that does not rest on the abstract.
- The top's own LEF and Liberty views are written for the chip but read by
  no check here.

Routing over the block
----------------------

The block routes M1 to M6 everywhere and owns them. On M7 a third of the
tracks is kept free for the chip's HBM fabric buses. Over the whole block,
M7 is blocked to the block's own wires in stripes 2 um wide in every 6 um,
each stripe 31 tracks of the 64 nm pitch. The 1,364.688 um width holds 228
stripes, about 7,070 tracks. M7 is vertical, so these tracks cross the block
from the PHY side to the controller side. The LEF leaves the stripes open
and obstructs the rest of M7. M8 and M9 carry only the block's power mesh.

Power
-----

The block is fed only at VDD and VSS bump sites on M9, at a 40 um pitch for
each rail, VSS half a pitch off VDD, 34 by 5 VDD sites and 34 by 4 VSS
sites over the outline of run 012. The chip's bumps must land on these
sites, and each bump's pad, 16 um across or more, must join the block's M9
straps of its rail beneath it (three straps 1.8 um wide). M8 and M9 are
filled with the block's straps, each rail every 6 um on M8 and every 5.71 um
on M9. The block's static drop from those sites is within 3% per rail,
shared as 1.0% inside a partition and 2.0% at the top. The drop from the
supply to the bump sites is outside the block's share.

On the routed block of run 021, with each partition's power spread over its
own supply straps, the top drops 1.42% of VDD and 1.76% of VSS at the top's
cells and 1.42% and 1.40% on the partitions' straps at worst. Sign-off's own
IR analysis, which draws each partition's whole current at one node at its
centre, finds 6.35% and 6.80% at those four nodes. A partition drops 0.62%
of VDD and 0.68% of VSS inside itself (run 021), within its 1.0% share.
The block draws 0.60 W in the workload run at TT, 137 mW of it in each
partition (an estimate, since the SRAMs' power is that of their
typical views).

Scan
----

The block has 72 scan chains of mux-D flops, with ``scan_in`` and
``scan_out`` on the north edge. Chain ``16p + c`` is chain ``c`` of partition
``p``, chains 64 to 70 are the top's ``core_clk`` chains and chain 71 its
``cfg_clk`` chain. No chain crosses a clock domain. In shift, ``scan_en`` is
1 and both clocks run at 100 MHz. In functional mode ``scan_en`` must be held
at 0. The reset synchronizer flops are not on any chain. In the present
design a partition chain has 2,089 or 2,090 flops, the top's
``core_clk`` chains 1,508 or 1,509 and its ``cfg_clk`` chain 914, so a
shift takes 2,090 cycles. The shift mode meets its timing on the routed
block, and 64 bits were shifted through every chain of the final netlist
without error (run 021).

Measured and estimated figures
------------------------------

Every figure below is from run 021: the whole sign-off runs of both levels
of the present design one at a time and the project's checks on the same
databases. Those that rest on the fakeram views, which are typical-only, are
estimates in that share. The ECO's figures are in
Chittoor-TRN specification, Kit-update ECO.

===========================  ======================  ==========================
figure                       value                   source
===========================  ======================  ==========================
outline                      1,364.7 x 196.8 um      the four partitions, their
                                                     channels and the bands
cells                        28,407 at the top,      sign-off's synthesis
                             138,884 a partition
setup and hold at sign-off   +22.8 ps at SS,         sign-off's slack check,
                             +10.0 ps at FF          SRAM paths on the typical
                                                     view derated by 10%
                                                     (estimate)
flat timing                  +17.8 ps at SS,         the project's flat timing
                             +9.7 ps at FF           of the whole block
SRAM timing                  218 ps access,          the fakeram views
                             240 ps derated          (estimate)
power                        0.60 W at TT            sign-off's power check on
                                                     the workload run
                                                     (estimate)
static IR drop               1.42% VDD, 1.76% VSS    the project's ir-spread
                             at the top              check; 6.35% and 6.80%
                                                     at sign-off, open
insertion delay              394 to 489 ps at the    flat timing at SS
                             top's registers, 215
                             ps mean in a partition
scan chain length            2,090 flops at most     the scan shift check
===========================  ======================  ==========================

The top's drc, lvs and constraint audit passed in run 021, drc on the 548
of 2,740 windows that sign-off drew. Its verdict is SIGNOFF OPEN, with the
static IR drop of sign-off's model open and its levels check open because
the partition's run is OPEN on the size check.
