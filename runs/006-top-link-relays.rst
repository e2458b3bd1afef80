Link relays above the partitions' pins
======================================

The top had one register stage on each ``cmd_`` and ``res_`` link, in the
command arbiters and the result receivers. Run 004 showed that this stage
cannot stand above the partition's pins, as the floorplan asks, because one
cycle would then have to carry the signal across the north band with logic
behind it (-612 to -735 ps). Left free, it stands near the middle, and the
wire from a partition's pin to it is up to 470 um long inside the half period
that the partition leaves.

Each link of every partition now passes through a ``link_relay`` (eight in
all) held above the partition's pins. The figures below come from commit
``7f8bf5c`` and from ``d94dda2``, the commit before the relays, both placed
and routed by the flow of ``7f8bf5c`` on the same partition abstract, routed
from the partition of that commit. Unless a row says otherwise, they are at SS
after detailed placement, with ideal clocks and estimated wires.

Relay
-----

A relay registers both of its sides at its pins and keeps a four-word queue.
Toward the sender it keeps ``ready`` high only while the queue has room for
every word that its ``ready`` of the last three cycles may still bring, and
one more. When all three were high, that is the four free places of the link
protocol. Toward the receiver it starts a word only on a ``ready`` that it
registered two cycles before. The partition's pins are driven by the relay's
registers and read by them, with nothing between. The haul across the north
band runs between the relay's registers and the link registers of the arbiter
or the receiver, which keep their own protocol logic, so no further stage is
needed. Each further stage would add two places to the receiver's buffer. The
relays carry only the 47 command bits and the 54 result bits that the far side
uses. At full flow a relay passes four words in five cycles, more than the one
word in two cycles that the intake takes from a link.

The partition reset now has a stage of its own for each partition, and its
last stage, ``part_rst_n``, stands with the relays and resets them. A relay
opens its link a cycle after that reset ends, as the partition does. In a
first placement on the earlier, placed-only partition abstract, the relays
took the top's core reset from the middle of the band. That reset's tree
reached the east relays over 532 um and failed by 38.5 ps at nine registers.
The relays now see a core reset at the same edge as the partition's pin
register, two edges after the top's other core registers, and ``res_ready``
falls then.

A relay adds three cycles in each direction. The answer to ``RESTORE`` and the
end of a PC's run in the sequencer used to follow the arbiter's taking of the
last command, and the testbench then saw a ``RESTORE`` answered before the
repair load of PC 31 reached the PHY. Each arbiter now counts the words it has
taken until it sees its relay send them. The decoder answers, and the
sequencer clears a PC's busy bit, only once that count is zero. The
testbench's workload run takes 12,987 core cycles against 12,658 before, at
the same 5,120 UI a cycle.

Placement
---------

The flow holds each partition's relays and its reset stage, 643 cells, in a
region 59.5 um wide and 12.2 um high right above the partition's ``cmd_`` and
``res_`` pins. The region is sized so that the held cells fill a third of it.
The arbiters and the intake stay free. The placer's timing repair puts every
buffer that it adds into the group of the cell that drives it. In the first
run this pinned the repeaters of the result hauls to the region: the last
repeater of a result bit of relay 0 stood at the region's corner, with 330 um
of unbuffered wire behind it (on the earlier partition abstract).

::

    g_relay[0].u_res_relay/out_data[45] -> u_result_intake/g_link[0].u_receiver/in_word_q[45]
    logic 72.5 ps, buffers 263.4 ps, wire 359.2 ps over 565 um (333 um apart): -157.9 ps

The flow now lets these buffers go after global placement (62 in this run),
places again from where the cells stand, and does the same after the repair in
detailed placement. The longest haul is then:

::

    g_relay[3].u_cmd_relay/in_ready -> g_cmd[3].u_cmd_arbiter/ready_q, 506 um apart
    five buffers and the reset gate, 554.4 ps: +84.0 ps

Results
-------

=============================================  ===================  ===============  ===================
figure                                         link registers       run 004, pin     relays held,
                                               free, ``d94dda2``    registers held   ``7f8bf5c``
=============================================  ===================  ===============  ===================
synthesized cells                              22,368                                27,553
registers                                      8,715                                 11,344
worst setup slack (ps)                         +48.3                -612.5           +11.0
failing registers                              0                    16               0
worst hold slack (ps)                          +20.2                                 +20.2
longest wire, partition pin to top register    437 um                                29 um
longest haul across the band                   437 um, from a       426 um, with     506 um, register to
                                               partition pin        logic            register, no logic
worst slack on a link path (ps)                +77.3                -612.5           +59.2
link registers                                 in the arbiters and  above the pins   in the relays, above
                                               receivers, x 367 to                   each partition's
                                               1,080 um                              link pins
worst setup slack after routing (ps)           +11.4                                 +4.4
worst hold slack after routing (ps)            +10.6                                 +10.6
router DRC violations                          0                                     0
=============================================  ===================  ===============  ===================

Run 004 was placed on the earlier, placed-only partition abstract. The relay
regions span x 148.0 to 207.5, 509.2 to 568.6, 870.3 to 929.8 and 1,231.5 to
1,291.0 um, at y 149.9 to 162.0 um. The worst path after placement is now the
decoder's state logic (+11.0 ps, 12 gates). After routing it runs between a
partition and a PHY port in both columns. Neither of these is a link path.
Both placed netlists were proved equal to their RTL, the placed top passes the
floorplan and scan check (72 chains), and the sign-off's design check passes
with the new file in the design description.

Simulation
----------

A bench outside the repository drove a chain of two relays from a sender to a
receiver under the link rule. It ran 40,000 words with random stalls on both
sides in 46 phases over eight seeds, and checked that every word arrived once
and in order, that ``valid`` was high at both hops only where ``ready`` had
been high two cycles before, and that ``ready`` stayed low in reset and in the
two cycles after it. It failed, as it should, on three broken relays: a ready
window of two cycles (words lost, and the relay's own assertion fires), a
queue that pops on the unregistered ``ready`` (the rule broken at the first
hop), and a relay that opens in the first cycle after reset.

The top testbench ran with the real partition RTL in the simulator, on the top
RTL without the relays and with them, in the same runs: the eyes case with the
register tests and busy answers, counts, retrain, restore (two seeds, one with
a core reset during training), repair, four runs with core and link resets,
and the workload. Before the repair mapper's fix, both builds gave the same
failure lines in each of the first six runs (its ``repair_map`` faults). With
the fix and the relays, all eleven runs passed. The three runs that the
sign-off takes from the testbench of commit ``56a67b6`` (workload, search with
link resets, service with core resets) pass with the relays too. In all these
runs a checker bound to the eight relays saw the rule hold on both sides of
each relay and every word that entered it leave it.

Not checked
-----------

At the last build the case files of restore and repair were being regenerated,
and the five runs that use them stopped on those files in both builds alike,
so they last passed on the earlier files. The plan's bound of 35 um on an
unbuffered link wire is not met: the longest single net on a haul is 145 um
(179 um before), since repair buffers for timing alone. The CI's slack
step on the placed DEF fails on both commits (-84.2 ps on a command haul into
``u_part3`` before, -113.4 ps on a PHY input into ``u_part2`` with the
relays). Both figures rest on the partition abstract's clock insertion delay,
which grows with the slew at its clock pin on the unbuffered ``core_clk`` net
(8.7 ns with the relays against 6.9 ns before, with 1,045 more clock sinks).
The relay was not reset in mid-traffic on its own bench, and the shift mode
and the scan shift simulation were not run.