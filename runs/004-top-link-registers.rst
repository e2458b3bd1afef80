Top link registers above the partitions' pins
=============================================

The floorplan places the top's ``cmd_`` and ``res_`` registers in the north
band above each partition's pins. Left to the placer, the top at commit
``e7483f9`` (top RTL of ``180e0ce``) meets its clock with +39.6 ps, but it puts
the command arbiters and result receivers of all four links near the middle
(x 579 to 844 um), so the partitions' pins at x 179, 540, 902 and 1,263 um
reach them over the north band in one cycle from the partition's own pin
register.

Two placements held the link registers in a region 15 to 30 um high above
each partition's pins, found by tracing the ``cmd_`` and ``res_`` pins
through buffers to their registers (103 a partition), and then with all
registers of the units that hold them (438 a partition):

===========================================  =============  =========  ==========
run                                          worst setup    failing    worst path
                                             slack (ps)     registers  length (um)
===========================================  =============  =========  ==========
registers free                               +39.6          0          
pin registers held above the pins            -612.5         16         426
link units' registers held above the pins    -734.7         31         520
===========================================  =============  =========  ==========

With the pin registers held, the receiver's next stage is still in the middle:

::

    u_result_intake/g_link[*].u_receiver/in_word_q -> .../head_word
    logic 319.5 ps, wire 586.6 ps, buffers 282.2 ps over 426 um: -612.5 ps

With the whole units held, the long wire moves to the next stage
(``head_word`` to ``u_result_intake/s1_word`` over 520 um, -734.7 ps, and the
arbiters' ``turn`` into the sequencer and decoder, -94 to -193 ps).

Cause and decision
------------------

Each link has one register stage in the top between the partition's pins and
the top's central logic. Wherever that register stands, one cycle has to carry
the signal across up to 560 um of the north band, and with logic behind it
that cycle fails. The placement therefore stays free, which keeps the long
wire between the partition's pin register and the top's register with no
logic on it. Placing the registers above the pins as planned needs one more
register stage on each link in the top RTL, so that the haul across the band
is a register-to-register wire of its own.

Not checked
-----------

Neither placement with held registers was repaired beyond the stock flow, and
neither was taken further.
