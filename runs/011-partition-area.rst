Partition cell count
====================

The partition RTL of commit ``c1fe477`` synthesized to 167,818 cells with the
project's synthesis script at 4 threads, against about 70,000 in the plan and
the 110,000 cells a level that the sign-off machine is known to fit. The
cells were mostly state: 34,953 ``DFFHQNx1``, 36,836 ``INVx1`` and 20,732
``AO32x1``. The kit's flip-flops have only an inverted output, so a register
whose readers want the true value costs a flop and an inverter, and one with
a load enable also costs a multiplexer. The RTL also kept some state several
times: four pattern generators and four byte timers a PC with the same
inputs, one copy of the search step's timing a lane, and a per-PC probe
counter beside the byte timers.

The changes below keep every port's value in every cycle. Each was
synthesized with the project's script (the same settings as ``make
synth-partition``, output in a scratch folder), and each commit gives its
count.

Changes
-------

=========  =======================================================  =======  =========  =========
commit     change                                                   cells    registers  estimate
                                                                                        slack (ps)
=========  =======================================================  =======  =========  =========
c1fe477    starting point                                           167,818  35,076     +2.2
fa13483    one pattern generator a PC                               158,703  33,828     +0.4
4680ed6    one probe timer a PC, search step taken once a PC        155,402  32,620     +4.2
6804d28    center result words are the start codes                  152,116  32,620     +0.7
60fb738    window errors counted down from the failing limit        148,152  32,620     +2.7
80d85bb    flush count wraps instead of saturating                  146,829  32,620     +3.0
d977de1    clock gates on each lane's bounds and start code,        139,253  32,620     +1.6
           bounds stored inverted
f6c71c5    window budget and error bits stored inverted             136,680  32,620     +1.3
a55dcf0    clock gates on the queues and bank read words            134,998  32,620     +0.1
           (withdrawn in ``c9d9006``, run 010)
c11c265    equal registers merged (quad loads, one load             133,489  32,353     +2.4
           direction, pattern start and repair fields; held
           back in ``be47c41`` for the next flow run)
=========  =======================================================  =======  =========  =========

The estimate is synthesis's own estimate of the layout (wires, clock tree
and port buffers) at 689.6 ps (SS), which met the clock at every step.

At ``c11c265`` the cells are 32,252 ``DFFHQNx1``, 21,688 ``INVx1``, 9,742
``AO32x1`` and 1,352 ``ICGx1``, and the standard-cell area is 26,942.6 um2
against 30,561.9. The 160-checker build synthesizes to 146,560 cells
(168,138 at ``c1fe477``).

Three steps rest on facts of the design that a proof of the RTL alone does
not see. A lane with an eye takes its center as its start code at the center
probe, so the center words are the start codes. The counter bank flushes
every lane within 20 cycles, so the flush count never passes 80. The error
limit is taken at the window's start, which holds because the top sends
configuration commands only while no PC is queued or training (Chittoor-TRN
interface, Partition commands).

The counts move by up to about 3,500 cells with changes that do not touch
the search units, because the 320 identical units are mapped alike and a
different mapping of one is taken 320 times. Several gates that saved cells
where they were added lost more in the search units and were not kept: the
drain registers of ``pc_ctrl``, the counter banks' flush registers and the
repair registers. Stored inversion did not pay on the code register
(+8,800), the flush count, the expected pattern and the pin registers, and
keeping only the low bit of the finished step's right edge lost cells too.

Checks
------

The partition testbench was copied as it stood during the work, with a
second copy of the RTL of ``c1fe477``, its modules renamed, beside the DUT on
the same inputs. Every output of both was compared between the clock edges in
every cycle. At ``c11c265`` all ten tests pass in both builds, and no cycle
differs in 20 runs of 8,119 to 70,987 cycles. The steps before it were
checked the same way, the first ones by comparing the port traces of
separate runs. Built on ``c1fe477``, the
same bench also checked the three facts above in all 20 runs, with no
violation, over 4,712 to 178,430 lane-cycles of valid words in the drain per
run. The Verilator builds took about 45 seconds each with ``-O1`` and
``--output-split-cfuncs 1000``. The four-state check of the control outputs
after reset passed at every step.

The equivalence checker proved the synthesized netlist of ``a55dcf0`` equal
to the RTL before it, in 140 s. It found no register relation for the steps
that change state (the merged pattern generators, and the clock-gated and
inverted bounds, also for one byte on its own), so those rest on the bench.

Not checked
-----------

``c11c265`` was not placed or routed in this work, so its routed slack is
open (``a55dcf0`` lost 9.6 ps in the routed partition), and the partition
RTL stands at ``f6c71c5`` (136,680 cells) until the next flow run takes it.
The bench was a copy taken during the work, and cases added to it since were
not run. A configuration write while a PC trains is outside the interface,
and the result of one would differ from ``c1fe477``.

Further cells
-------------

At ``c11c265`` the lanes hold about 98,000 cells: 210 a lane in the search
unit (54 flops), 76 in the pre-counter (15 flops) and 21 in the checker
(8 flops). The rest is 35,500, of which the PC controllers hold 26,400. A
count of 120,000 takes both other synthesis settings and a change to the
plan's drain, as measured below. Synthesis settings measured on ``c11c265``:

==================================================  =======  =========
synthesis                                           cells    registers
==================================================  =======  =========
as in the synthesis script                          133,489  32,353
equal registers joined                              129,001  31,929
clock gates inferred from load enables (ICGx1)      128,434  32,353
higher optimization effort                          129,717  32,353
the first two                                       127,226  31,929
all three                                           123,538  31,929
==================================================  =======  =========

All kept the clock by the estimate. Joined registers are those that stay
equal: the eight copies of the registered reset, each byte's copy of the
probe kind, the per-PC copies of the failing limit, result bank 1's address
and data registers and the pattern port registers, all of which the RTL
keeps apart for placement. Sign-off's rtl check would then need those
modules listed as retimed. The tools' own settings are described in
``tools/README.rst``.

On the lane side, the finished step's left and right edges (14 of the 54
flops a lane, 4,480 flops in all) are kept because the result words of a step
can take longer to write than the next start probe leaves, when all eight PCs
drain at once. A result-bank write port of its own for each PC, or a rule
that a step's words are written before the next start probe is evaluated,
would let the drain read the live bounds and drop these flops. That is a
change of the plan's drain. A synthesis of ``c11c265`` with the copies taken
out and the drain reading the live bounds, which is not correct under the
present drain and served only to count, came to 129,758 cells (27,873
registers), and to 118,840 with the three settings above, both meeting the
clock by the estimate. The 160-checker build is no answer, since it keeps
both lanes' state and came to 146,560 cells.
