Chittoor-TRN specification
==========================

Chittoor-TRN trains the read and write eyes of the 1,280 data-side lanes of
one HBM3 stack. It sits between the stack's PHY, which abuts its south edge,
and the memory controller fabric, whose control NoC reaches its north edge
over a 64-bit configuration link. At boot and on a retrain request the block
makes the PHY send loopback patterns, checks what returns on every lane,
searches each lane's 7-bit delay code for the edges of its eye at up to 25
Vref steps, and loads the centers of the best step, its Vref and the lane
repairs into the PHY. The die carries eight stacks and so eight copies of
the block.

The block is built on ASAP7 and closes at 1.45 GHz at the SS corner (0.63 V,
100 C). It is one top level, ``trn_top``, that holds four copies of one
hardened partition, ``trn_partition`` (instances ``u_part0`` to ``u_part3``,
west to east), and 28,407 cells of its own at synthesis (sign-off's count,
run 021). Partition ``p`` serves channels ``4p`` to ``4p + 3``.

What is seen at the ports (signals, the link protocol, packets, registers,
memory words, partition commands and results, and the timing of a run at the
PHY port) is specified in Chittoor-TRN interface. This specification gives
the design behind it and does not repeat its tables.

Lanes
-----

A channel has two pseudo-channels (PC) of 40 lanes, and a PC has four bytes
of ten lanes: eight DQ lanes, one side lane (DBI in bytes 0 and 1, ECC in
bytes 2 and 3) and one spare. The stack has 16 channels, 32 PCs, 128 bytes
and 1,280 lanes, 320 lanes and 8 PCs to a partition. Every lane, spare
included, is trained the same way. The numbering of lanes, PCs, bytes, quads
(four lanes of a PC) and groups (eight lanes of a PC), and the position of
each lane on the ``phy_`` buses, are given in Chittoor-TRN interface, Lanes
and numbering.

Each lane delivers 4 UI a cycle from the PHY capture port, so a partition
checks 1,280 UI a cycle and the block 5,120 while every PC is in a compare
window. The workload run of the testbench measures these figures over the
cycles in which every PC of the level is in a compare window, and found
5,120 UI a cycle at the top (run 006).

Training
--------

A training run trains one PC in the directions granted to it, read first. In
each direction the PC sweeps ``VREF_STEPS`` Vref steps (at most 25), and at
each step its 40 lanes search their delay codes in lockstep, one probe at a
time. The exact rules are in Chittoor-TRN interface, Training.

Probe
~~~~~

A probe loads the PC's 40 codes with one strobe, waits ``SETTLE`` cycles (at
least 24, which covers the settling of the PHY's delay and Vref) and then
counts each lane's errors over a compare window of ``DWELL`` cycles (at least
32). A lane passes when its count is at most ``THRESHOLD`` (0 to 254) and has
not saturated at 255, so a lane that fails every UI never passes while
``THRESHOLD`` is below 4 x ``DWELL``. As built,
each lane counts a budget down from the PC's failing limit (``THRESHOLD + 1``,
or 255 at a ``THRESHOLD`` of 255) and passes while the budget is not zero,
which gives the same outcome. A window
cycle in which the PC's ``phy_rx_valid`` is low counts four errors on every
lane of the PC, and the expected pattern advances in every cycle whatever
``phy_rx_valid`` is. A PC that returns no data therefore fails every probe
while ``THRESHOLD`` is below 4 x ``DWELL``.

Start code and coarse scan
~~~~~~~~~~~~~~~~~~~~~~~~~~

The start code ``s`` of the first step is ``START_CODE`` (default 64) on a
boot run and the lane's trained center on a retrain of a trained PC (a lane
whose trained center is not valid takes ``START_CODE``). Every later step
starts from the lane's center at the step before, or from that step's start
code where the lane had no eye. The first probe of a step is at ``s``. If any
lane of the PC fails it, the PC makes a coarse scan of eight probes at codes
8, 24, ..., 120, and a lane that failed its start probe takes its first
passing code as ``s``. A lane with no passing code has no eye at that step.

Edge searches and center check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Seven probes find the left edge, the smallest passing code in ``[0, s]``, and
seven more the right edge, the largest passing code in ``[s, 127]``, each by
a binary search that takes the passing codes to be one interval around ``s``.
The center is ``(left + right) / 2``, rounded down. A last probe checks the
center. If it fails, the passing codes are not one interval and the lane has
no eye at the step.

A step takes 16 probes, or 24 when the coarse scan ran. A lane that needs
fewer probes repeats its current code, and those probes' results are not
used.

Best step
~~~~~~~~~

The best step is chosen on the PC's 36 data lanes. One spare a byte serves
both directions, so the lane that a direction leaves out when it ranks a step
must be the lane that the byte's repair would replace (design review, fault
19, and findings A-1 to A-3 of the review of the amendment). A lane is narrow
in a direction at a step if it has no eye there or its width
(``right - left + 1``) is below ``MIN_WIDTH``, which each partition now holds
as the top does (finding A-5). The lanes narrow at the step are joined with
the other direction's narrow lanes. A healthy byte (no lane 0 to 8 narrow in
the union) leaves out the spare; a byte with exactly one narrow lane 0 to 8
and a spare narrow in neither direction leaves out that lane and counts the
spare in its place; any other byte leaves out the spare and counts every
lane 0 to 8 narrow in the union as a lane without an eye (finding A-2).
Steps are ranked first by the number of data lanes with an eye, then by the
smallest data-lane width, and the earlier step wins a tie.

The other direction's lanes come from the run itself where it can: in a run
of both directions read ranks on its own lanes alone, and write on read's
narrow lanes at read's chosen step, which the PC controller keeps from read's
ranking. A run of one direction ranks against a ``MASK`` command that the
top sends ahead of its ``TRAIN``, built from the PC's four ``repair_map``
words only where the other direction's Vref valid bit shows a finished run
(finding A-1); the repair mapper uses the same stored lanes. Because read
ranks first without write's lanes, a run of both directions can end with a
byte unrepairable that another read step would have repaired; such a run
sets the PC's read pending bit once, and that read run ranks against the
write lanes just found.

The PC controller computes the figure as the step drains, one lane of each
byte a cycle: it counts lanes 0 to 8 that are not narrow in the union with
their smallest width, counts the narrow ones, and keeps the spare's width
and state, so the three byte cases are decided in one cycle after the tenth
lane. It shifts each step's own narrow lanes into a 40-bit register and
holds the other direction's lanes in a second one, which ``MASK`` loads
while the PC is idle. In a run of both directions read ranks against no
lanes, and each step that read finds better copies its own lanes into that
second register, so write ranks against read's best step without a third.

End of a direction
~~~~~~~~~~~~~~~~~~

When the last step's figure is known, the best step's centers and its Vref
code are loaded into the PHY in one strobe cycle, with the target set to the
direction. This load is not a probe load, so the specification's 7-cycle
limit does not bind it (see Lane path). It waits for the last step's drain and summary word and for
the best centers to be read back from result bank 1. When all eight PCs of a
partition end a direction together, bank 1 carries at most 8 x 16 writes and
8 x 5 reads, 168 cycles, so the load comes within 256 cycles of the last
window cycle.

Length of a run
~~~~~~~~~~~~~~~

The next probe's load comes 5 cycles after the last window cycle (see Lane
path), so a probe lasts ``SETTLE + DWELL + 4`` cycles, 60 at the reset
values (derived, not measured). A step then takes 960 cycles, or 1,440 with the coarse scan, and a
direction of 25 steps 24,000 to 36,000. With the counter-bank clear, the
pattern latency and the final load of each direction, a boot run of both
directions without a coarse scan takes about 49,000 cycles (34 us). At boot
all 32 PCs train at once with the default ``MAX_ACTIVE`` of 32.

Sequencer
---------

The sequencer ``train_seq`` at the top keeps two pending bits for each PC,
one for each direction, and a third that chooses the start code.
``TRAIN`` sets all three bits of all 32 PCs, and ``RETRAIN`` sets the
direction bits of its mask and clears the third. A request for a PC that is
queued merges into its bits, so the later request decides the start code. A request for a PC that is training sets the bits again, so those
directions are trained in a later run.

The sequencer grants PCs with a pending direction round-robin, starting from
the PC after the last one granted, while fewer than ``MAX_ACTIVE`` PCs are
training. A grant sends the pending directions as the run's directions in a
``TRAIN`` command to the PC's partition and clears all three bits. The
command asks the partition to start from the trained centers when the PC's
trained bit is set and the third bit was clear, and from ``START_CODE``
otherwise. At the top a PC counts as training from its grant until its
results are in the top's memories and its repair has been applied, so a new
grant can never overtake the repair load of the run before it.

A grant of one direction first reads the PC's four ``repair_map`` words and
sends the other direction's narrow lanes in a ``MASK`` command ahead of the
``TRAIN``, or an empty mask when that direction's Vref valid bit is clear.
When a run of both directions leaves a byte of its PC unrepairable, the
mapper's verdict sets the PC's read pending bit at the end of its pass, while
the PC is still busy with the repair loads, so ``STATUS`` shows the PC busy
without a gap until the extra read run is done. That read run starts from the trained
centers unless a request was already pending for the PC, whose start code
then stands.

Repair
------

The repair mapper computes each lane's width in every direction of the run
from the streamed left and right edges, and from the widths a mask of each
byte's narrow lanes in each of these directions. A lane is narrow in a
direction if it has no eye there or is narrower than ``MIN_WIDTH`` (default
12). The ``repair_map`` word keeps both masks of the byte. A run of one
direction therefore first reads the PC's four words through the memory's
single port and takes the other direction's masks from them, because that
direction may still need the spare. These reads take the port ahead of the
repair loads and the host's reads, and a run of both directions skips them. A
lane that is narrow in either mask counts as narrow. A byte with exactly one
narrow lane among lanes 0 to 8 and a spare that is not narrow is repaired,
and the spare replaces that lane. Any other byte with a narrow lane among
lanes 0 to 8 is unrepairable and keeps its lanes. For each byte the mapper writes its
``repair_map`` word with both masks and its ``fail_log`` entries, and then
loads the PC's four repairs into the PHY (``LOAD_RPR`` for each byte, then
``APPLY``). The ``fail_log`` entries of a run are those of its own
directions. The rule is that of Chittoor-TRN interface, Training (Repair). The PHY holds the repairs between strobes, so a core reset leaves
them in place, and ``RESTORE`` reloads them from ``repair_map``.

Partition
---------

The lanes run west to east in lane order. A lane's checker, pre-counter and
search unit stand directly north of its PHY pins, and the eight counter
banks and the two result banks stand in a row along the north edge. There is
no central dwell-end signal. Each ``pc_ctrl`` has one probe timer for its
four bytes, which counts the settle time, the compare window and one
evaluation cycle a lane, and the PC takes its search step once for all its
lanes. The timer's signals therefore stay within the PC's own 40 lanes.

=================  =====  ===================================================
unit               count  function
=================  =====  ===================================================
``lane_checker``   320    registers the lane's 4 UI, compares them with the
                          PC's pattern and registers 4 error bits a cycle,
                          a cycle with ``phy_rx_valid`` low counting as four
                          errors
``prbs_gen``       8      one for each PC, shared by its four bytes, which
                          carry the same pattern: 40 expected bits a cycle,
                          PRBS-7, -15 or -31, from the pattern start and
                          ``PAT_LATENCY``
``pre_counter``    320    7-bit count since the last flush, which wraps, and
                          the window budget counted down from the PC's
                          failing limit
``counter_bank``   8      one for each PC: a 256x64 SRAM, its flush registers
                          and its read-modify-write pipeline
``search_unit``    320    the lane's search state (pass, fail and anchor
                          bounds and start code, each behind its own clock
                          gate), its code register, and the finished step's
                          left, right and valid bit, kept until the next
                          step's are final
``byte_timer``     32     the probe kind of the window decoded for the
                          byte's ten search units, the byte's start-probe
                          failure, and the clock gates of their evaluation
                          and finished-step registers
``pc_ctrl``        8      probe timer, failing limit, search step, Vref
                          sweep, step figure and best step, result drain,
                          pattern start, and the delay, Vref and repair load
                          strobes of one PC
``result_bank``    2      256x64 SRAMs, bank 0 the last finished step, bank 1
                          the best step and the summary words
``part_ctrl``      1      ``cmd_`` decoder, configuration registers, result
                          streamer on ``res_``, result-bank arbitration
``repair_regs``    32     one for each byte: the replaced lane and enable on
                          ``phy_rpr_lane`` and ``phy_rpr_en``
``clock_gate``     1,352  one for each PC's lane path, two in each byte timer
                          and four in each search unit
=================  =====  ===================================================

The partition registers ``core_srst_n`` at its pin and gives each
``pc_ctrl`` and ``part_ctrl`` its own registered copy. The bounds, the window
budget and the error bits are stored inverted, because the library's flip-flops
have only an inverted output and their readers want the true value.

The number of lane checkers is the sizing parameter, 320 or 160
(``LANES_PER_CHECKER`` 1 or 2). At 160 a checker and a search unit serve two
lanes on alternate cycles and keep both lanes' state, and a probe's window is
twice as long (Chittoor-TRN interface, Training). The parameter is 320,
because it is the only value that checks 1,280 UI a cycle. Halving it does
not make the partition smaller. Each lane's search state sets the size and
not its checker, and a synthesis of the 160-checker build came to 150,037
cells against 152,606 at 320 under the same settings (run 009, RTL of commit
``bd6590c``). The cells were therefore cut where the function allows:

===============================================  ==========  =================
build                                            cells       source
===============================================  ==========  =================
plan, 24,000 scan flops and 45,000 others        69,000      estimate, before
                                                             4,000 port
                                                             buffers
RTL of commit ``1bd0374``                        184,069     run 001
RTL of commit ``ea9a72b``                        167,263     run 003
RTL of commit ``80d85bb``                        146,829     run 008
RTL of commit ``f6c71c5``                        136,680     run 009
RTL of commit ``4414c5f``                        137,845     runs 015 and 020
RTL of commit ``7184da0``                        138,894     run 021
===============================================  ==========  =================

The first synthesis had 34,205 registers (run 001), and the search units
took 112,300 of its cells. The partition misses sign-off's size check, which
allows 1.5 times the planned 70,000 cells (105,000), and the miss stands in
signoff/pending with its figure and cause. It is also over the roughly
110,000 cells a level that the sign-off machine was known to fit, and its
whole sign-off run fits all the same (Chittoor-TRN design review, fault 16).
It took about 32 GB on 2 cores in run 012 and 73 minutes on 4 cores in run
020.

Counter banks
~~~~~~~~~~~~~

Word ``v * 10 + quad`` of a PC's counter bank holds the four lanes' 16-bit
saturating error counts of one quad at Vref step ``v`` (250 words). A lane's
pre-counter collects its errors and is flushed into the bank. The quads of a
PC are flushed two at a time in a fixed schedule of four cycles, so each quad
is flushed every 20 cycles and gathers at most 80 errors between flushes,
which the 7-bit pre-counter holds. The count therefore wraps and needs no
saturation. In its flush cycle a pre-counter restarts from that cycle's
errors, so that no error is lost.

Each flushed quad's counts and step index are held in a flush register beside
the bank. The read data is registered at the macro's pins, and only the four
16-bit saturating adds and the merge into the write word lie between those
registers and ``wd_in``. That logic is placed in the bank's pin channel.

=====  ===============  ======================  =========================
cycle  port             flush registers         adders
=====  ===============  ======================  =========================
n      read quad a      quad a captured
n+1    read quad b      quad b captured
n+2    write quad a                             word a + counts of a
n+3    write quad b                             word b + counts of b
=====  ===============  ======================  =========================

The macro's read data for quad a leaves the macro in cycle n+1 and is in the
read register from cycle n+2 on. A word is never read while its write is
pending, since the next read of a quad comes 20 cycles after its last.

The bank is cleared at the start of each direction by 256 writes of zero, one
a cycle from the pattern start, and the first probe's load waits until the
clear has ended. Words 250 to 255 and the words of steps beyond
``VREF_STEPS`` therefore stay zero. While the PC is idle the
bank's port belongs to ``part_ctrl`` for ``MEM_RD``. While the PC is queued
or training a bank read is answered busy.

Lane path
~~~~~~~~~

The path from the last UI of a window to the next code at the PHY port is at
most 7 cycles for every lane (the specification's limit). It takes 5. The
limit binds every probe load, at Vref step boundaries too. The load of the
best centers at the end of a direction is no probe load, and the project
reads the limit as not binding it. That load is bounded at 256 cycles
instead (Chittoor-TRN design review, fault 26), as Chittoor-TRN interface,
Training, states. Both testbenches check both bounds on every load.

=====  ==============================================================
cycle  step
=====  ==============================================================
0      last window cycle at the ``phy_rx_data`` pins
1      input register, after the port buffer
2      compare with the expected pattern, error register
3      window budget updated
4      pass or fail into the search state, and the PC's search step
       chooses the next code
5      code register drives ``phy_dly_code`` through its port buffer,
       and ``pc_ctrl`` raises ``phy_dly_load`` in the same cycle
=====  ==============================================================

At 160 checkers the second lane of a checker is one cycle later, at cycle 6.
A Vref step boundary takes the same 5 cycles. The next step's start codes
come from the finished-step registers of the search units, and the step's
Vref code from ``pc_ctrl``, so nothing waits on a bank. ``SETTLE`` keeps the
next window shut for at least 24 cycles after the load. Between the last
error of the old step (cycle 3) and the first error of the new one (cycle
32 at the earliest) a full flush round of 20 cycles carries the old step's
counts under their own step index.

Result banks and streaming
~~~~~~~~~~~~~~~~~~~~~~~~~~

The finished step's results drain from the search units to bank 0, and to
bank 1 when the step is the new best. The center words are the lanes' start
codes, which a lane with an eye takes from its center probe, and a lane
without an eye reports its start code. The drain is followed by the summary word at the
end of a direction. A bank takes at most 8 x 15 drain writes a step, against
the next step's 16 probes of at least 60 cycles each. ``part_ctrl``
arbitrates each result bank's one port among these writes, the reads of the
best centers at the end of a direction and at the start of a retrain, the
streamer's reads and ``MEM_RD``. After a PC's run the streamer sends from
bank 1, for each direction of the run, its left, right and center words and
then its summary word, and then ``DONE`` (Chittoor-TRN interface, Partition
results).

Top
---

The top's logic lies in the north band above the partitions: the link pins,
the FIFOs, the framer and the decoder at the north-edge center, the
sequencer, command arbiters, result intake and repair mapper beside them,
and the four SRAMs on either side with their pins facing the center. The
link relays and the reset stage of each partition stand directly above that
partition's ``cmd_`` and ``res_`` pins.

===================  =====  =================================================
unit                 count  function
===================  =====  =================================================
``cfg_framer``       1      packet framing of both link directions in the
                            ``cfg_clk`` domain, and the queue of owed
                            responses
``cfg_rx_fifo``      1      asynchronous FIFO, 8 x 64 bits, ``cfg_clk`` to
                            ``core_clk``
``cfg_tx_fifo``      1      asynchronous FIFO, 8 x 64 bits, ``core_clk`` to
                            ``cfg_clk``
``cfg_decoder``      1      request decode: register write and read, memory
                            read, training, retrain, restore and status, one
                            response a request in request order
``train_seq``        1      pending bits and round-robin grant over the 32
                            PCs, ``TRAIN`` commands on ``cmd_``
``result_intake``    1      takes the four ``res_`` streams round-robin,
                            writes trained codes and Vref codes, keeps the
                            Vref valid bits, passes edges to the mapper
``repair_mapper``    1      lane widths, narrow lanes, repairs, the
                            ``repair_map`` and ``fail_log`` writes, the
                            repair loads
``trained_rd``       1      256x64 SRAM, trained read centers and Vref codes
``trained_wr``       1      256x64 SRAM, trained write centers and Vref codes
``repair_map``       1      256x32 SRAM, one word a byte
``fail_log``         1      256x32 SRAM, circular log of narrow lanes and
                            bytes
``cmd_arbiter``      4      one for each partition: the ``cmd_`` link's
                            register stage, arbitration among the sequencer,
                            decoder and mapper, and the count of words still
                            in the relay
``link_relay``       8      one on each ``cmd_`` and ``res_`` link, above the
                            partition's pins: both sides registered and a
                            four-word queue
``res_receiver``     4      in ``result_intake``, one for each ``res_`` link
``width_store``      4      in ``repair_mapper``, one for each partition
``reset_sync``       4      each reset into each clock domain
``link_hold``        2      each FIFO side held down after both resets
reset stage          4      two register stages toward each partition, the
                            last (``part_rst_n``) beside its relays
``trn_partition``    4      the hardened partitions
===================  =====  =================================================

Each partition's ``cmd_`` and ``res_`` links are registered at the
partition's pins and at the relay's pins, with nothing between. The haul
across the north band runs from the relay's registers to the link registers
of the arbiter or the receiver near the center, as a register-to-register
wire. One register stage there could not stand above the pins, because a
cycle would then have to carry the signal across the band with logic behind
it (run 004). A relay keeps ``ready`` high toward its sender only while its
queue has room for every word that its ``ready`` of the last three cycles
may still bring, and one more, which is the four free places of the link
rule, and starts a word toward its receiver only on a ``ready`` that it
registered two cycles before. Each further stage on a haul would add two
places to the receiver's buffer (Chittoor-TRN interface, Link protocol). The
relays carry only the bits that the far side uses, 48 of a command (bits
63:60 and 43:0) and 54 of a result. The relays of run 006 carried 47 command
bits, before ``MASK`` took the fourth opcode bit. A relay adds three cycles
each way, so each arbiter counts the words that it has taken until its relay
has sent them, and the decoder answers
``RESTORE`` and the sequencer ends a PC's run only when that count is zero
(run 006). The decoder, the sequencer and the mapper share a
partition's ``cmd_`` link. Because the top never sends ``TRAIN``, ``LOAD_*``
or ``APPLY`` for a PC that is training, their order on the link matters only
between commands for one PC, and these follow from the sequencer's rule
above.

``result_intake`` writes one word a cycle into each memory. A Vref code
shares its word with seven other PCs' codes, and the SRAMs have no write
mask, so the intake reads that word and writes it back, and takes no other
word for that memory in between. The Vref valid bits of the words are kept
beside it in 64 registers without reset, which a grant clears for its
directions and the write of the summary's Vref word sets, with no cycle
added to the grant; a read of the words takes bit 7 from them (design
review, fault 20).

Link framing
~~~~~~~~~~~~

Packet framing of both link directions lives in the ``cfg_clk`` domain and is
reset only by ``cfg_rst_n``. The framer keeps the opcode and tag of every
request it has taken and not yet answered in a queue of 16 entries, because
after a core reset those fields fill the trailers of the ``RESET`` answers.
It lowers ``cfg_rx_ready`` early enough that every word that can still
arrive finds room in the queue and in the FIFO.

After a core reset the framer answers every queued request with ``RESET`` in
order, before any later response. It completes a response cut after its data
word with a ``RESET`` trailer, and takes the rest of a request cut after its
header and answers it with ``RESET``. After a link reset alone the queue is
empty, and the decoder discards the response of every request that it took
before its copy of the link reset ended. Each side of the link holds its
FIFO side down until eight of its own cycles after its copies of both resets
have ended, so that each side sees the other's pointers at zero before it
moves its own. ``cfg_rx_ready`` is therefore low while either domain is in
reset. The outcomes at the ports are listed in Chittoor-TRN interface,
Resets.

Memories
--------

The word formats are in Chittoor-TRN interface, Partition results and Top
memories.

================  =====  ===========  ==============  ==========================
memory            level  macro        words used      address
================  =====  ===========  ==============  ==========================
counter bank 0-7  part.  256x64       0-249           ``v * 10 + quad``
result bank 0     part.  256x64       0-239           ``d * 120 + kind * 40 +
                                                      c * 5 + g``
result bank 1     part.  256x64       0-255           as bank 0, summary words
                                                      at ``240 + 8d + c``
``trained_rd``    top    256x64       0-163           ``5c + g``, Vref codes in
                                                      160-163
``trained_wr``    top    256x64       0-163           as ``trained_rd``
``repair_map``    top    256x32       0-127           byte
``fail_log``      top    256x32       0-255           entry ``n mod 256``
================  =====  ===========  ==============  ==========================

Here ``v`` is the Vref step, ``d`` the direction (0 read), ``kind`` 0 left,
1 right or 2 center, ``c`` the PC (local in a partition) and ``g`` the group.
The macros are ``fakeram_256x64`` and ``fakeram7_256x32``, each behind its
wrapper (``sram_256x64``, ``sram_256x32``). There are 40 in the partitions and
4 at the top, 44 in all. A core reset keeps every SRAM's contents. The
fakeram views are typical-only, so every figure below that rests on them is
an estimate, and sign-off derates them by 10%.

Clocks, resets and modes
------------------------

==============  ========  ===============  ===================================
clock           period    source           domain
==============  ========  ===============  ===================================
``core_clk``    689.6 ps  the chip's core  everything but the link side of the
                          clock            FIFOs
``cfg_clk``     1.0 ns    the control NoC  framer, FIFO write side (rx) and
                                           read side (tx)
==============  ========  ===============  ===================================

The two clocks are asynchronous. The partition has ``core_clk`` only.

Resets
~~~~~~

``core_rst_n`` and ``cfg_rst_n`` are asserted asynchronously. Each is taken
into each domain by its own ``reset_sync``, which has two flops with
asynchronous reset (``DFFASRHQNx1``, not on a scan chain) followed by two
plain register stages. Every synchronous reset, the link's ready and the
framer see a reset only through those plain stages, so a reset that arrives
between clock edges cannot upset an SRAM access or end a link transfer at one
side only. All other registers use synchronous reset, because ASAP7's scan
flops have no asynchronous reset. Each partition's ``core_srst_n`` comes from
the core domain's reset through two further register stages of its own, the
last of which (``part_rst_n``) stands beside the partition's relays and
resets them too. The partition registers it once more at its pin.

With the clocks running, a core reset reaches the top's core registers at the
third ``core_clk`` edge after ``core_rst_n`` falls, the relays and the
partitions' pin registers at the fifth and the partitions' other registers
at the sixth, each one edge later when the reset falls in the setup window
of the first plain stage. Chittoor-TRN interface, Resets, gives the eighth
edge as the bound. Until then a run can still raise a load strobe at the PHY
ports. After release the top's core logic runs from the fifth edge and
the partitions from the eighth, one edge later when the synchronizer resolves
late. Each reset must be held low for at least
eight cycles of both clocks, with both clocks running.

A core reset aborts all training and empties the queue, holds the PHY's load
strobes and ``phy_pat_start`` low, and keeps every SRAM's contents and the
Vref valid bits, so codes, Vref and repairs can be restored without
training. A direction whose run the reset cut before its summary was
written is the exception: its restore is answered ``BAD`` until a later run
of the direction ends. A link reset alone resets the framing and leaves
training running. Both FIFOs' pointers are reset on
both sides by either reset. What each case shows at the ports is listed in
Chittoor-TRN interface, Resets.

Modes
~~~~~

The modes are ``func`` and ``shift``. In ``func``, ``scan_en`` is 0. In
``shift`` both clock ports run at 10 ns (100 MHz) as unrelated clocks and
``scan_en`` is 1.

Timing budgets
--------------

Uncertainty is 20 ps for setup on ``core_clk``, 30 ps on ``cfg_clk`` and 8 ps
for hold, with 5% OCV on every cell and net. Port budgets count from the mean
clock arrival at the level's registers. The last column gives what is left
inside the level after uncertainty, or for the top's ``phy_`` ports what its
south band takes. Every port of both levels has a
buffer between pin and register and nothing else.

=====================================  =====  ========  ========  ================
ports                                  level  input     output    inside the level
=====================================  =====  ========  ========  ================
``phy_``                               top    275 ps    275 ps    45, 65 ps
``cfg_rx_``, ``cfg_tx_``               top    500 ps    500 ps    470 ps
``phy_``                               part.  320 ps    340 ps    350, 330 ps
``cmd_``, ``res_``, ``core_srst_n``    part.  344.8 ps  344.8 ps  325 ps
=====================================  =====  ========  ========  ================

The PHY abuts the top's south edge and has 275 ps of the 689.6 ps period. A
``phy_`` signal crosses the top's south band in a buffer and under 5 um of
wire, which takes about 45 ps on an input and 65 ps on an output at SS (from
the SS Liberty), so the partition's budgets are 320 ps in and 340 ps out. That
leaves the partition 350 ps from its pin to an input register and 330 ps from
an output register to its pin, after uncertainty. The flat-timing script
checks the sum across both levels. The ``cmd_`` and ``res_`` links take half
the period on each side (344.8 ps). The configuration link has 500 ps of its
1.0 ns, because the NoC router is across the controller.

Two internal paths set the partition's timing, and both rest on the fakeram
views, so their figures are estimates. The counter-bank read arrives 240 ps
after the clock (the fakeram view's 218 ps, derated by 10%), which leaves
about 430 ps for the wire to the read register and its setup. The update path
from the read register through the adds and the merge to ``wd_in`` has
615 ps less the register's clock-to-output, after the macro's derated setup
of 55 ps.

The frozen design should close with about 15 ps of setup margin at SS, so
that the kit update's 10% rise of M2 to M5 capacitance can be absorbed by
resizing no more than 4% of the instances. Sign-off's slack check on the
present design finds +27.2 ps in the partition and +22.8 ps at the top
(run 021), with hold met by +9.6 and +10.0 ps at FF. Both rest on the
SRAMs' typical view, so they are estimates where a path touches an SRAM. The
kit-update ECO of run 021 changed 3 instances of the partition and 18 of the
top beyond the replaced cells, against limits of 6,419 and 2,463 (Kit-update
ECO).

Clock latency
~~~~~~~~~~~~~

The partition's insertion delay on ``core_clk`` is at most 200 ps at SS. At
the top ``core_clk`` enters at the north-edge center and runs as a balanced
trunk along the north band to each partition's clock pin, which is at the
center of the partition's north edge, about 171 um (inner partitions) or
514 um (outer partitions) from the entry along the fixed outline. The top's
own registers are balanced to a partition's pin arrival plus the partition's
insertion delay, within 30 ps, so that registers on both sides of a ``cmd_``
or ``res_`` link see the clock together. The partition's abstract carries
its insertion delay, and the top's tree treats each partition clock pin as a
sink that is that much late.

The partition's tree is of SLVT ``BUFx12f``, ``BUFx16f`` and ``BUFx24``
under a skew limit of 30 ps. Its depth is set by the gated branches. In the
tree of run 014 (RTL ``f6c71c5``, 32,620 registers), 22,496 registers sat
behind one of 1,352 clock gates (each PC's lane gate drives 973), and every
branch was balanced to the deepest, five cells from the root (four buffers
and a gate, or five buffers), each 30 to 45 ps at SS with its wire. The
present design has 33,434 registers. Sign-off measures a mean of 215 ps from
the ``BUFx4`` with which the constraints drive the port, over the 200 ps
target (run 021; 223 ps in runs 017 to 020).
Run 014's tree, before the RTL change, gave 220 ps. Each SRAM gets
a clock buffer of its own, because its 25 fF pin on a register leaf slowed
that leaf by about 30 ps (run 005).

The top's trunk is seven or eight SLVT buffers from a root at x 700 um along
the bottom of the north band. A partition clock pin that the trunk reaches
over 10 ps before the latest one gets a buffer in front of it, and the inner
two get two each. The nets into the partitions' clock pins keep the plain
routing rule, because the double-width, double-spacing rule overflowed the
gcells at two partition edges (run 007). The tree builder prices the trunk
by the layers it is routed on, M6 and M7, and the tree stage's clock wire
estimate names the same layers. The measured balance,
timed flat at SS on the routed present design by the project's flat timing,
is the following (run 021):

==============================================  ============
arrival at SS, flat                             ps
==============================================  ============
partition clock pins                            230 to 301
partitions' registers                           387 to 485
top's own registers                             394 to 489
largest gap, top register to partition one      14.8
==============================================  ============

The largest gap is 16.1 ps at FF (run 021). ``cfg_clk`` has a tree of its
own, with its 918 sinks between 124 and 127 ps at SS (run 007). The
partitions' internal tree enters the top's figures only as the abstract's
early and late values.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

=======================  ====================================================
crossing                 scheme
=======================  ====================================================
FIFO Gray pointers       ``sync_2ff``
FIFO words               read only after the write pointer that covers them
                         has crossed
resets into each domain  ``reset_sync``
=======================  ====================================================

Every path between ``core_clk`` and ``cfg_clk``, and every path from a reset
port, gets ``set_max_delay -ignore_clock_latency`` of one ``core_clk`` period
(689.6 ps) with ``set_false_path -hold``, in both modes. The bound keeps the
skew among a pointer's bits, and between the words and their pointer, below
the shorter period. The hold check is dropped because the receiving side
samples a crossing only through a synchronizer or after the pointer has
moved. Clock groups are not used, since they would leave these paths
unconstrained. A plain single-cycle check is wrong here too. The two periods
have a greatest common divisor of 1.6 ps, so launch and capture edges come
that close and every FIFO word would fail setup. No multicycle path is planned.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis and timing repair use RVT, LVT and SLVT cells. SLVT is at most 25%
of each level's cells (the specification's limit) and goes only to the paths
that need it. LVT has no limit. The final netlists have 10.5% SLVT in the
partition and 7.0% among the top's own cells (run 017). The top's share
fell from 18.9% in run 014 once the partition's layout sized its own
``phy_`` outputs for the top's clock offset.

Floorplan
---------

Partition
~~~~~~~~~

The outline was sized once, at RTL freeze, from the synthesized area at 63%
starting utilization, counting standard cells, one ``BUFx2`` for each port
but the clock, and the macros over the core (design review, fault 17). The
flow's synthesis of the partition RTL at freeze (commit ``f6c71c5``) in
run 012, built again in run 020, gave:

    (20,489.0 + 290.9 + 7,022.4) / 0.63 = 44,131 um2

The core is about 5:2, its width a whole number of 0.432 um steps (the common
step of the sites and of the M3 and M5 tracks), so that copies of the
partition put their pins on the top's tracks, with margins of 1.08 um. That
gives 492 rows of 6,152 sites, a core of 332.208 x 132.840 um and a die of
334.368 x 135.000 um (45,139.7 um2). From freeze on the outline is a fixed
value of the floorplan script and is not derived again from each synthesis;
the floorplan report gives the starting utilization that a synthesis reaches
in it, and the floorplan check holds that within 3% of 63%. The synthesis
of the release candidate gives 20,621.9 um2 of standard cells, which starts
the fixed core at 63.3% (run 020). The SRAM area comes from the fakeram
abstract, so the outline is an estimate in that share.

The ``phy_`` ports sit on the south edge in lane order, spread evenly over
the core width and alternating between M3 and M5, each lane's pins directly
south of its checker and code register. Over the core width of 332.208 um
the 3,825 pins lie about 87 nm apart, so each layer has a pin about every
174 nm. The 167 north-edge pins (``core_clk``, ``core_srst_n``, ``cmd_``,
``res_`` and scan) sit on M5 at 0.384 um around the middle SRAM pair, the
clock pin at the center.

The ten SRAMs stand flush with the north core edge in five back-to-back pairs,
the west macro of a pair R0 and the east one MY, so that both face their pins
outward into the channels. Each pair of counter banks stands over the centers
of the two PC columns it serves, and the result banks form the middle pair.
The pairs next to the middle one are moved outward until their channel to it
is 16 um, because narrower rows get no tap cells. On the fixed outline the
rule gives channels of about 24.8, 41.7, 16.0, 16.0, 41.7 and 24.8 um, west
to east. The channels hold each bank's read-modify-write logic next to its
pins, and the lanes fill the rows below the SRAM row.

Top
~~~

The top's core is four partitions and three channels of 8.208 um between them
(19 steps of 0.432 um, where the specification allows 10 um). Its height is
the larger of a seventh of the width and the south band of 5 um, the
partition and a north band of 48 um, which holds the 42 um SRAMs (from the
fakeram abstract, an estimate) and the rows beside them. With the
partition's outline fixed, the top's is fixed too: a core of 1,362.096 x
194.670 um and a die of 1,364.688 x 196.830 um (268,612 um2, 6.93:1), where
the seventh of the width decides and the north band is about 55 um. The bump
sites follow that die. The plan's estimate was 1,136 x 164 um. All
partitions are R0, in a row along the south side.

The south band holds a buffer for every PHY port, each directly under its
partition pin, and the top's ``phy_`` pins line up under the partitions'
pins. In the first placement half of the 15,300 buffers stood within 0.06 um
of their pin's x and none more than 1.2 um from it (run 002). The north band
holds the top's logic. Each partition's relays and reset stage, 643 cells,
are held in a region 59.5 um wide and 12.2 um high right above its ``cmd_``
and ``res_`` pins, sized so that they fill a third of it, and the arbiters
and the intake are placed freely (run 006). The buses across the band run
horizontally on M4 and M6. The longest haul is 506 um, register to register,
with +84.0 ps after placement (run 006). The plan's bound of 35 um on an
unbuffered wire is not met, since repair buffers these hauls for timing
alone, and the longest single net on a haul is 145 um (run 006).

Layers
~~~~~~

The partition routes signals on M2 to M6 over M1 and M2 rails. The top routes
M2 to M7. A third of the M7 tracks is kept for the chip's HBM fabric buses by
routing blockage stripes 2 um wide in every 6 um across the whole top, each
stripe 31 tracks of the 64 nm pitch. The top's own M7 straps and wires lie in
the 4 um between stripes. M8 and M9 carry only power.

Power grid
~~~~~~~~~~

The partition has M1 and M2 rails, M5 straps, which also reach the SRAMs'
M4 supply pins, and M6 straps, which are its supply pins. The M5 straps come
in VDD and VSS pairs every 5.4 um. Rows stop 1 um short of each SRAM, so the
pair nearest an SRAM edge can land in the halo with no rail under it, and
the rails beside it are then fed from one end only. Wherever the first pair
with vias to the rails lies more than half a pitch inside the row end, an
extra pair goes a third of the way in. Without these pairs the clock buffers
east of the last SRAM dropped 1.01% of VDD (run 012). The top has an M8
and M9 mesh fed from VDD and VSS bump sites on M9 at a 40 um pitch per rail,
and M7 straps down to the partitions' M6 pins and to its own M5 and M6 grid.

M8 and M9 carry nothing else, so both are filled with straps 1.8 um wide, just
under the kit's 2 um maximum, at the 1 um spacing that the kit asks between
wide wires. The rails alternate, so each has a strap every 6 um on M8 and
every 5.71 um on M9, where seven strap pairs fit in one 40 um bump pitch. A
VDD strap then lies under every VDD site and a VSS strap under every VSS
site. A bump's pad, taken as 16 um across, joins the three straps of its rail
beneath it, and those straps are the site's feed points in the IR analysis.
The M7 straps, 0.544 um wide, lie one in each 4 um gap between the fabric
stripes, so each rail has one every 12 um. With one strap of each rail every
20 um on M8 and every 40 um on M9 and a single feed point a bump, the first
routed top dropped 7.4% of VDD even with each partition's load spread over its
straps (run 013).

The static drop of 3% per rail is shared between the levels, since their drops
add. The partition takes 1.0% and the top 2.0%. The top's share is the larger
because the top carries all four partitions' current from the bumps, while a
partition's current runs only a short way from its M6 pins to its rails. In
the IR analysis each 256x64 SRAM counts 4 mW and each 256x32 2 mW, on top of
its Liberty's clock-pin energy, so the drop found is an upper bound. That is
40 mW of SRAMs in a partition and 12 mW at the top. These SRAM figures are
estimates.

Sign-off's IR analysis at the top draws each partition's whole current at one
node at its centre, tied to the nearest point of each of its M6 supply straps,
so the drop it finds there is that of four point loads of about 196 mA (the
partition's 137.25 mW of run 021 at 0.7 V) and not that of the partitions'
spread current. The top's share is therefore also judged with each
partition's power put on its own straps tile by tile, as its own
power run places it (the project's ``ir-spread`` check).

======================  ==========  ==========  ===============================
static drop             VDD         VSS         source
======================  ==========  ==========  ===============================
partition               0.62%       0.68%       sign-off's ir check (run 021)
top, loads spread       1.42%       1.76%       ``ir-spread`` (run 021)
top, point loads        6.35%       6.80%       sign-off's ir check (run 021)
======================  ==========  ==========  ===============================

Scan
----

The design uses mux-D scan flops (SDFH). Synthesis maps registers to plain
flops, which are swapped for SDFH after the floorplan and stitched by location
after global placement. A partition has 16 chains and the top has 72. Top
chain ``16p + c`` is chain ``c`` of partition ``p``, chains 64 to 70 are the
top's ``core_clk`` chains and 71 its ``cfg_clk`` chain. No chain crosses a
clock domain. The top's chains must be no longer than the partitions', so
that the partitions set the shift time. Every clock gate (``clock_gate``, an
ICGx1) has ``scan_en`` on its test enable, so that every flop behind it
shifts. The reset synchronizer flops are on no chain.

=============================  ===================  ===================
build                          partition chains     top's own chains
=============================  ===================  ===================
run 002 (RTL ``1bd0374``)      2,137 to 2,138       910 to 993, and one
                                                    on ``cfg_clk``
run 003 (RTL ``ea9a72b``)      2,192 to 2,193       72 chains, lengths
                                                    not recorded
run 020 (RTL ``4414c5f``)      2,089 to 2,090       1,508 to 1,509, and
                                                    914 on ``cfg_clk``
run 021 (RTL ``7184da0``)      2,089 to 2,090       1,508 to 1,509, and
                                                    914 on ``cfg_clk``
=============================  ===================  ===================

The plan's estimate was about 1,500 flops a chain. In the present design
the partitions set the shift time, 2,090 cycles at 100 MHz (20.9 us). The
project's scan-shift check shifts 64 bits through every chain of the final
netlists of both levels without error, 16 chains of 33,434 flops in the
partition and 72 of 145,212 in the block (run 021). Shift-mode timing meets
setup by 4.7 ns in the partition at sign-off and by 327.0 ps in the
project's flat timing of the block, with hold as in the functional mode
(run 021).

Kit-update ECO
--------------

The late kit update bans XOR2xp5, XNOR2xp5 and FAx1 in every library flavour
(R, L, SL and SRAM) and raises the capacitance of M2 to M5 by 10% over the
released values. It is applied by ECO to the frozen routed databases of both
levels, the partition first, and the frozen RTL and flow scripts stay as they
are. ``make eco-kit`` writes the updated kit into ``build/eco/kit`` from the
installed one at every run: the don't-use list, the flow's layer RC with the
new M2 to M5 capacitance, and extraction rules whose M2 to M5 coupling and
fringe capacitance is 10% higher. The kit has one set of extraction rules, so
the same updated rules serve the slow, typical and fast corners of the ECO's
sign-off configurations (``trn_partition-eco`` and ``trn_top-eco``).

Replacement
~~~~~~~~~~~

XOR2xp5 and XNOR2xp5 take XOR2x1 and XNOR2x1 of their own flavour, a resize in
place. FAx1 has no larger drive, so each one is removed and its two inverted
outputs are rebuilt beside it in its own flavour:

=======  ==========================  =====================================
output   function                    cells
=======  ==========================  =====================================
``CON``  not majority of A, B, CI    MAJIxp5 (``NAME_carry``)
``SN``   not (A xor B xor CI)        XOR2x1 of A and B (``NAME_half_sum``)
                                     into XNOR2x1 with CI (``NAME_sum``)
=======  ==========================  =====================================

An output without a load gets no cell. The new cells need 31 sites against the
adder's 14, so no replacement fits the old slot. Every instance that is
unchanged since the frozen database is locked during legalization, so only the
new and resized cells move into free sites nearby. Timing and electrical
repair follow against the updated kit, sizes and pin swaps before buffers, and
the clock tree, macros, pins and outline are kept. Hold is repaired only where
it misses its 5 ps margin. The nets whose pins changed or moved are routed
again incrementally, and the rows are filled and extracted with the updated
rules. The partition's ECO abstract (LEF, and Liberty of each corner in a
session of its own) then serves the top's ECO and sign-off.

A level may change at most 4% of its frozen instances (taps and fill left
out) beyond the banned cells and the cells that replace them, and no banned
cell may be left. ``make eco-checks`` holds the ECO to both, and to macros at
their frozen places and orientations, flat timing of the ECO hierarchy with
its new parasitics, scan shift through every chain, equivalence of each ECO
netlist with the RTL, the SLVT share and the top's spread static drop.

Size of the change
~~~~~~~~~~~~~~~~~~

The frozen databases are the flow's build of the present design, on which
the ECO ran in run 021. The ECO of release 1.0's databases (runs 018 and
020) and an earlier trial (run 016) gave figures of the same size. ``make
eco-counts`` counts the banned instances of the frozen netlists (run 021). No
cell of the SRAM flavour is used.

=========  =======  ========  ======  ======  =======  ==========
level      XOR2xp5  XNOR2xp5  FAx1 L  FAx1 R  FAx1 SL  FAx1 total
=========  =======  ========  ======  ======  =======  ==========
partition  0        0         2,069   762     382      3,213
top        0        0         57      113     0        170
=========  =======  ========  ======  ======  =======  ==========

``make eco-frozen-timing`` times the frozen databases before any edit, each
level in one session a corner, on parasitics extracted with the updated
rules, and the whole block flat with ``scripts/flat_timing.tcl``. The
figures are those of run 021, the released rules' from the flow's final stage
and the project's flat timing. The top's own
figure rests on the frozen partition abstract, whose clock arrivals are
those of the released rules, so the flat figure is the one that counts.

=====================  ==============  ==============
frozen design          released rules  updated rules
=====================  ==============  ==============
partition, setup SS    19.5 ps         16.2 ps
partition, hold FF     9.7 ps          9.8 ps
top, setup SS          4.5 ps          12.6 ps
top, hold FF           10.1 ps         10.2 ps
flat, setup SS         17.8 ps         12.6 ps
flat, hold FF          9.7 ps          9.8 ps
=====================  ==============  ==============

ECO results
~~~~~~~~~~~

``make eco-partition``, ``eco-abstract`` and ``eco-top`` ran on the frozen
databases above in run 021. The timing in the first table is the layout
tool's own. The changes are counted by ``eco/changes.py`` against the frozen
DEF. The kit has no antenna rules, so the antenna count checks nothing.

====================================  ===========  =========
figure                                partition    top
====================================  ===========  =========
FAx1 removed                          3,213        170
carries and sums rebuilt              3,167 and    148 and
                                      3,213        170
cells added in their place            9,593        488
setup SS after the split              -3.7 ps      4.7 ps
changed beyond the replacements       3 resized    16 added,
                                                   2 resized
limit, 4% of the frozen instances     6,419        2,463
frozen instances moved                1 (resized)  0
setup SS after repair                 5.5 ps       4.7 ps
hold FF after repair                  9.8 ps       10.2 ps
slew, capacitance, fanout violations  0            0
antenna violations after the ECO      0            0
====================================  ===========  =========

In the project's checks of runs 021 and 022, flat timing of the ECO
hierarchy meets setup at SS by 5.5 ps and hold at FF by 9.8 ps, with the
top's registers within 17.6 ps of the partitions' across the boundary (shift
mode +324.1 and +9.8 ps). The whole sign-off runs of the ECO levels (run
022) give the partition's ECO level SIGNOFF OPEN with 28 checks passed and
only the size check open, on the same synthesized netlist as the base level
(Partition), and the top's SIGNOFF OPEN with 28 checks passed and two open: the
static IR drop of sign-off's own model, the fault of the check that the base
level shares (Power grid), and the levels check, which stays open while the
partition's ECO level is OPEN.

===========================  ==============  ==============
run 022                      partition       top
===========================  ==============  ==============
setup slack at SS            11.8 ps         17.7 ps
hold slack at FF             9.5 ps          10.1 ps
electrical                   pass            pass
static IR drop               0.63% VDD,      6.38% VDD,
                             0.69% VSS       6.84% VSS
                                             (open)
power, workload at TT        138.0 mW        601.3 mW
mean partition clock at SS   220 ps
===========================  ==============  ==============

In the project's checks of runs 021 and 022 no banned cell is left, the 10
and 8 macros stand at their frozen places and orientations, both ECO
netlists are proved equal to the RTL, every scan chain shifts at both levels
(16 chains and 33,434 flops, 72 chains and 145,212 flops), and the SLVT
share is 10.2% in the partition and 7.0% at the top. The spread static drop,
with the power of the ECO levels' whole runs (run 022), is 1.42% of VDD and
1.76% of VSS at the top's cells and 1.42% and 1.40% on the partitions'
straps, within the top's 2.0%.
