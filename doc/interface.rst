Chittoor-TRN interface
======================

This manual specifies what is seen at the ports of ``trn_top`` and
``trn_partition``: signals, link protocol, configuration packets, registers,
memory maps, the partition's command and result words, and the timing of a
training run at the PHY port. Wherever two requests can meet on one address or
resource, the outcome is given, or it is stated that the order is free.

Lanes and numbering
-------------------

The stack has 16 channels, 32 pseudo-channels (PC), 128 byte groups and 1,280
lanes. A PC has four bytes of ten lanes. Lanes 0 to 7 of a byte are DQ, lane 8
is the side lane (DBI in bytes 0 and 1, ECC in bytes 2 and 3) and lane 9 is
the spare. Every lane, spare included, is trained the same way.

=================  ==============================  ===========================
item               at the top                      in partition ``p``
=================  ==============================  ===========================
lane               ``L`` (0 to 1279)               ``i = L - 320p``
PC                 ``L / 40`` (0 to 31)            ``i / 40`` (0 to 7)
byte               ``L / 10`` (0 to 127)           ``i / 10`` (0 to 31)
lane in byte       ``L % 10``                      ``i % 10``
quad               ``(L % 40) / 4`` (0 to 9)       the same
group              ``(L % 40) / 8`` (0 to 4)       the same
=================  ==============================  ===========================

Partition ``p`` takes slice ``p`` of every ``phy_`` bus of the top, so top PC
``8p + c`` is local PC ``c`` of partition ``p``.

Ports of ``trn_top``
--------------------

=====================  ====  =====  ==========================================
port                   dir   width  function
=====================  ====  =====  ==========================================
``core_clk``           in    1      core clock, 1.45 GHz
``cfg_clk``            in    1      link clock, 1.0 GHz, asynchronous to
                                    ``core_clk``, at any ratio
``core_rst_n``         in    1      core reset, asserted low asynchronously
``cfg_rst_n``          in    1      link reset, asserted low asynchronously
``cfg_rx_valid``       in    1      request word valid
``cfg_rx_data``        in    64     request word
``cfg_rx_ready``       out   1      the block can take request words
``cfg_tx_valid``       out   1      response word valid
``cfg_tx_data``        out   64     response word
``cfg_tx_ready``       in    1      the far end can take response words
``scan_en``            in    1      scan shift enable
``scan_in``            in    72     scan chain inputs
``scan_out``           out   72     scan chain outputs
``phy_rx_data``        in    5120   4 UI a lane a cycle, lane ``L`` at
                                    ``[4L+3:4L]``, earliest UI at bit ``4L``
``phy_rx_valid``       in    32     capture data valid, one bit a PC
``phy_dly_code``       out   8960   7-bit delay code, lane ``L`` at
                                    ``[7L+6:7L]``
``phy_dly_load``       out   32     load strobe for the PC's 40 codes
``phy_dly_target``     out   32     direction of the load (1 = write)
``phy_vref_code``      out   192    6-bit Vref code, PC ``c`` at
                                    ``[6c+5:6c]``
``phy_vref_load``      out   32     Vref load strobe, one a PC
``phy_vref_target``    out   32     direction of the Vref load (1 = write)
``phy_pat_start``      out   32     loopback pattern start, one a PC
``phy_pat_dir``        out   32     direction of the pattern (1 = write)
``phy_pat_mode``       out   8      pattern mode, 2 bits a partition
``phy_pat_seed``       out   124    pattern seed, 31 bits a partition
``phy_rpr_lane``       out   512    4-bit replaced lane, byte ``B`` at
                                    ``[4B+3:4B]``
``phy_rpr_en``         out   128    repair enable, one bit a byte
``phy_rpr_load``       out   32     repair load strobe, one a PC
=====================  ====  =====  ==========================================

All outputs are driven from registers through a port buffer, and every input
goes through a port buffer to a register. The PHY takes ``phy_dly_code``,
``phy_vref_code`` and ``phy_rpr_lane``/``phy_rpr_en`` only in a cycle in
which the PC's load strobe is high, and holds what it took until the next
strobe. Between strobes the code and repair outputs have no meaning.

Ports of ``trn_partition``
--------------------------

The ``phy_`` ports are those of the top at a quarter of the width (320 lanes,
8 PCs, 32 bytes; ``phy_pat_mode`` 2 bits, ``phy_pat_seed`` 31 bits), on the
south edge. On the north edge:

=================  ====  =====  ==============================================
port               dir   width  function
=================  ====  =====  ==============================================
``core_clk``       in    1      core clock
``core_srst_n``    in    1      synchronous reset, active low
``cmd_valid``      in    1      command word valid
``cmd_data``       in    64     command word
``cmd_ready``      out   1      the partition can take command words
``res_valid``      out   1      result word valid
``res_data``       out   64     result word
``res_ready``      in    1      the top can take result words
``scan_en``        in    1      scan shift enable
``scan_in``        in    16     scan chain inputs
``scan_out``       out   16     scan chain outputs
=================  ====  =====  ==============================================

Top scan chains 0 to 63 are the partitions' (chain ``16p + c`` is chain ``c``
of partition ``p``), 64 to 70 are the top's ``core_clk`` chains and 71 its
``cfg_clk`` chain. In the RTL the scan outputs are driven low and the scan
inputs are unused; the chains are stitched in the layout, and outside shift
mode the scan outputs of a laid-out level carry no defined value.

Link protocol
-------------

The four word links (``cfg_rx_``, ``cfg_tx_``, ``cmd_`` and ``res_``) use one
protocol, in which ``ready`` is a permission with a latency of two cycles.

* A word is transferred in every cycle in which ``valid`` is high at the
  receiver's pins. There is no separate acceptance.
* The sender may drive ``valid`` high in cycle ``t`` only if ``ready`` was
  high in cycle ``t - 2``.
* The receiver drives ``ready`` from a register and keeps it high only while
  it can take every word that this rule allows.

Both sides register the link at their pins, so the sender sees ``ready``
one cycle late and its ``valid`` reaches the pins one cycle after it decides.
A receiver decides ``ready`` for cycle ``t`` during cycle ``t - 1``, when its
pin register holds the word of cycle ``t - 2`` and the words of cycles
``t - 1``, ``t`` and ``t + 1`` are still unseen. It may therefore keep
``ready`` high only while at least four places are free, the word in its pin
register counted. Each further register stage on a haul adds two places in
the receiver's buffer, one for each direction of the haul.

Configuration packets
---------------------

Every request on ``cfg_rx_`` is two words, a header and a data word. Every
request is answered by exactly one response on ``cfg_tx_``, in request order,
and takes effect in that order.
A response is two words, a data word and a trailer.

Request header (word 0):

=========  ==================================================================
bits       field
=========  ==================================================================
63:60      opcode
59:52      tag, returned in the trailer
51:48      memory select (memory read)
47:42      zero
41:40      partition of a partition memory
39:36      bank of a partition memory
35:16      zero
15:0       register address, or memory word address (bits 7:0)
=========  ==================================================================

Request data (word 1): the value of a register write, or the PC mask
(bits 31:0) and the option bits (bits 34:32) of a training or restore
request; zero otherwise.

========  ============  ======================================================
opcode    request       action
========  ============  ======================================================
0x1       ``REG_WR``    write a register
0x2       ``REG_RD``    read a register; the response data is its value
0x3       ``MEM_RD``    read one memory word; the response data is the word
0x4       ``TRAIN``     boot training: queue all 32 PCs in both directions,
                        starting from the programmed start code
0x5       ``RETRAIN``   queue the PCs of the mask in the directions of data
                        bits 32 (read) and 33 (write), starting from the
                        trained codes
0x6       ``RESTORE``   load the trained codes and Vref (data bit 32 read,
                        bit 33 write) and the repairs (bit 34) of the PCs of
                        the mask from the top's memories into the PHY
0x7       ``STATUS``    the response data is the status register
========  ============  ======================================================

The data word of ``TRAIN`` and ``STATUS`` is zero. Response data (word 0):
the value read, or zero. Trailer (word 1): bits 63:60
the request's opcode, 59:52 its tag, 51:48 the status, the rest zero.

=======  ===============  ===================================================
status   name             meaning
=======  ===============  ===================================================
0x0      ``OK``           done
0x1      ``BUSY``         not done, because a PC it needs is queued or
                          training, or the bank's PC is not idle
0x2      ``BAD``          not done: unknown opcode, address or memory, a
                          read-only register written, a value out of range,
                          an empty mask or option field
0x3      ``RESET``        not done or cut short by a core reset
=======  ===============  ===================================================

A request that is refused changes nothing. ``RETRAIN`` needs at least one of
data bits 32 and 33, and ``RESTORE`` one of bits 32 to 34. A request whose
fields or value are wrong is answered ``BAD`` whatever the PCs' state.
``BUSY`` comes before the ``BAD`` of a ``RESTORE`` whose Vref valid bit is
clear.

Memory select of ``MEM_RD``:

======  =================  =====================================================
select  memory             word address
======  =================  =====================================================
0x0     ``trained_rd``     0 to 255 (words 0 to 163 are defined)
0x1     ``trained_wr``     0 to 255 (words 0 to 163 are defined)
0x2     ``repair_map``     0 to 255 (words 0 to 127 are defined); zero-extended
0x3     ``fail_log``       0 to 255; zero-extended
0x4     partition memory   bank 0 to 7 (counter bank of local PC 0 to 7), 8
                           (result bank 0) or 9 (result bank 1) of the partition
                           in header bits 41:40
======  =================  =====================================================

A word address above 255 is answered ``BAD``. Header bits 41:36 are ignored
for a top memory. A counter-bank read is answered ``BUSY`` while the bank's
PC is queued or training. A read of a result bank or of a top memory is answered at any time:
it returns the word as it was either before or after a write that meets it in
the same cycle range, never a mix of the two, and which one is free.

Registers
---------

==========  ================  =======  =====  ===================================
address     name              reset    range  function
==========  ================  =======  =====  ===================================
0x000       ``ID``            see      RO     ``0x54524E00_00000500``
0x001       ``STATUS``        0        RO     bits 31:0 PCs queued or training,
                                              bits 63:32 PCs trained
0x002       ``MAX_ACTIVE``    32       1-32   PCs training at once (K)
0x003       ``DWELL``         32       32-    compare window of a probe, cycles
                                       65535
0x004       ``SETTLE``        24       24-    cycles from a load strobe to the
                                       65535  compare window
0x005       ``THRESHOLD``     0        0-254  errors a probe may have and pass
0x006       ``VREF_STEPS``    25       1-25   Vref steps of a direction
0x007       ``VREF_START``    0        0-63   Vref code of step 0
0x008       ``VREF_INC``      2        0-63   Vref code increment a step
0x009       ``START_CODE``    64       0-127  programmed start code
0x00A       ``PAT_MODE``      2        0-2    0 PRBS-7, 1 PRBS-15, 2 PRBS-31
0x00B       ``PAT_SEED``      all 1s   not 0  pattern seed, 31 bits, 1 to
                                              2^31-1
0x00C       ``PAT_LATENCY``   8        2-255  cycles from ``phy_pat_start`` to
                                              the pattern's first UI at
                                              ``phy_rx_data``
0x00D       ``MIN_WIDTH``     12       1-128  narrowest eye that is not narrow;
                                              the top and each partition
                                              hold it
0x00E       ``FAIL_COUNT``    0        RO     entries written to ``fail_log``,
                                              modulo 2^16
==========  ================  =======  =====  ===================================

A register is written with the low bits of the data word; the other bits must
be zero, or the write is refused with ``BAD``. A value outside its range is
refused with ``BAD`` (``THRESHOLD`` 255 among them). Registers 0x003 to 0x00D
are written only while no PC is queued or training; a write at another time
gets ``BUSY``. ``MAX_ACTIVE`` can be written at any time and is used from the
next grant on. Bit ``c`` of ``STATUS[63:32]`` is set when the results of a run
of PC ``c`` have been written to the top's memories, or when PC ``c`` is
restored, and is cleared by a core reset.

Training
--------

A training run trains one PC in the directions it was granted, read first.
For each Vref step ``v`` from 0 to ``VREF_STEPS - 1`` the PC's 40 lanes do a
binary search on their 7-bit delay code in lockstep, each probe holding one
code for one compare window.

Vref code of step ``v``: ``(VREF_START + v * VREF_INC) mod 64``.

Probe. The PC's codes are loaded with ``phy_dly_load`` in cycle ``T``. The
compare window is the ``DWELL`` cycles from ``T + SETTLE`` to
``T + SETTLE + DWELL - 1`` at the ``phy_rx_data`` pins. In each window cycle,
each lane compares its 4 UI with the expected pattern, and every UI that
differs is an error. A window cycle in which the PC's ``phy_rx_valid`` is low
counts as four errors on every lane of the PC. The next load strobe of the PC
comes at most 7 cycles after the last window cycle. This bound holds for every
probe load, at step boundaries too. The load of the best step at the end of a
direction is no probe load: it comes within 256 cycles of the last window
cycle. The lane's probe count
saturates at 255, and a probe passes when the count is at most ``THRESHOLD``
and below 255. A ``THRESHOLD`` of 4 x ``DWELL`` or more passes every probe.

The trained centers of a ``RETRAIN`` are those of result bank 1, which holds
the best step of the partition's last run of that direction. A ``RETRAIN`` of
a direction that has never been trained since power-up starts from undefined
codes; the host starts with ``TRAIN``. With PRBS-7 a seed whose bits 6:0 are zero gives
an all-zero pattern at the PHY and in the checkers alike.

Start code. The start code ``s`` of step 0 is ``START_CODE`` for a ``TRAIN``
request, and the lane's trained center for a ``RETRAIN`` of a PC whose
trained bit is set (a lane whose trained center is not valid, or a PC whose
bit is clear, takes ``START_CODE``). The start code of step ``v + 1`` is the
lane's center at step ``v`` if the lane had an eye there, else the start code
of step ``v``.

Probes of a step, in order:

1. Start probe at ``s``.
2. Coarse scan, only if some lane of the PC failed its start probe: eight
   probes at codes 8, 24, 40, 56, 72, 88, 104 and 120. A lane whose start
   probe failed takes the first passing code as ``s``; with none it has no eye
   at this step. A lane whose start probe passed repeats ``s``. Every lane
   of the PC takes all eight probes, so a lane that scanned ends at code 120.
3. Left edge, seven probes: ``lo = 0``, ``hi = s``. While ``lo < hi`` the
   lane probes ``m = (lo + hi) / 2`` (rounded down), then sets ``hi = m`` on a
   pass and ``lo = m + 1`` on a fail. Left is ``hi``.
4. Right edge, seven probes: ``lo = s``, ``hi = 127``. While ``lo < hi`` the
   lane probes ``m = (lo + hi + 1) / 2`` (rounded down), then sets ``lo = m`` on
   a pass and ``hi = m - 1`` on a fail. Right is ``lo``.
5. Center probe at ``c = (left + right) / 2`` (rounded down). The lane has an
   eye at this step only if this probe passes.

A step is 16 probes, or 24 with the coarse scan. A lane that needs no probe
in a slot (its search has ended, or it has no eye) repeats the code of its own
last probe, and that probe's result is not used, though its errors count in
the counter bank. A lane with no eye at a step has left,
right and center equal to the step's start code as it was before any coarse
scan, with the valid bit clear.

Best step. One spare a byte replaces one lane in both directions, so a
direction ranks its steps against the other direction's narrow lanes too. A
lane is narrow in a direction at a step if it has no eye there or its width,
``right - left + 1``, is below ``MIN_WIDTH``. When a direction ranks a step,
the lanes narrow in it at that step are joined with the other direction's
narrow lanes (below) into the byte's union. In each byte:

* no lane 0 to 8 narrow in the union (a healthy byte): the spare is left out
  and lanes 0 to 8 are the byte's data lanes;
* exactly one lane 0 to 8 narrow in the union and the spare narrow in
  neither direction (a repairable byte): that lane is left out and the spare
  counts as a data lane in its place;
* otherwise (an unrepairable byte: two or more of lanes 0 to 8 narrow in the
  union, or one and a narrow spare): the spare is left out, and every lane 0
  to 8 that is narrow in the union counts as a data lane without an eye.

The PC's 36 data lanes are the nine of each byte. A step's figure is first
the number of data lanes with an eye, then the smallest width of a data lane
with an eye (0 if none). The step with the greater figure wins, and the
earlier step wins a tie. The left-out lane is thus the lane that the repair
would replace, or the spare when it would replace none.

The other direction's narrow lanes. In a run of both directions, read ranks
on its own lanes alone (the other direction's mask is empty), and write ranks
against read's narrow lanes at read's chosen step. In a run of one
direction, the other direction's narrow lanes are those of the PC's
``MASK`` command, which the top sends ahead of the run's ``TRAIN`` from the
PC's four ``repair_map`` words where the other direction's Vref valid bit is
set, and empty where it is clear. A run's choice therefore never depends on
``repair_map`` words that no finished run wrote.

End of a direction. The best step's centers are loaded with ``phy_dly_load``
and its Vref code with ``phy_vref_load``, in the same cycle, with the target
set to the direction.

Pattern. At the start of each direction the partition pulses the PC's
``phy_pat_start`` with ``phy_pat_dir`` set to the direction. The PHY returns
its pattern on every lane of the PC from cycle ``S + PAT_LATENCY`` on, where
``S`` is the cycle of the pulse. The first compare window of the direction
starts after that cycle. The pattern is the PRBS of ``PAT_MODE`` from
``PAT_SEED`` (PRBS-7 ``x^7 + x^6 + 1`` from seed bits 6:0, PRBS-15
``x^15 + x^14 + 1`` from bits 14:0, PRBS-31 ``x^31 + x^28 + 1`` from bits
30:0). The generator shifts left, and its new bit is the XOR of the two
tapped state bits (bits 6 and 5, 14 and 13, or 30 and 27); that new bit is
the next bit of the sequence ``b[0], b[1], ...``. Every byte of the PC
carries the same sequence: in the ``n``-th cycle from ``S + PAT_LATENCY``,
lane ``j`` of a byte carries ``b[40n + 4j + u]`` on UI ``u``. The expected
pattern advances every cycle, whatever ``phy_rx_valid`` is.

Loads during a run. In each probe's load cycle ``phy_dly_load`` is high for
the PC with ``phy_dly_target`` equal to the direction. At the first probe of
every step ``phy_vref_load`` is high in the same cycle with the step's Vref
code and ``phy_vref_target`` equal to the direction.

Half-rate build. With ``LANES_PER_CHECKER`` = 2 (160 checkers), a checker
serves lanes ``2k`` and ``2k + 1`` of a partition on alternate cycles, and the
compare window is ``2 * DWELL`` cycles long: lane ``2k`` compares in the
window's even cycles (counted from 0) and lane ``2k + 1`` in its odd cycles,
so each lane still compares ``4 * DWELL`` UI a probe. A window cycle with
``phy_rx_valid`` low counts four errors on each lane that compares in that
cycle. The next load strobe comes at most 7 cycles after the window's last
cycle.

Counter banks. Each lane's errors in the compare windows of step ``v`` are
added, saturating at 65535, into word ``v * 10 + quad`` of its PC's counter
bank, lane ``4 quad + k`` of the PC at bits ``16k + 15 : 16k``. The bank is
cleared at the start of each direction, so after a run it holds the last
direction's counts. Words 250 to 255 stay zero.

Result banks. Word ``d * 120 + kind * 40 + c * 5 + g`` holds eight lanes'
fields of kind ``kind`` (0 left, 1 right, 2 center) for direction ``d``, local
PC ``c`` and group ``g``; lane ``8g + k`` of the PC at bits ``8k + 7 : 8k``,
the code at bits 6:0 and the valid bit at bit 7. Bank 0 holds the most recent
finished step of the direction, bank 1 the best step. Words 240 to 255 of
bank 1 hold the summary words (word ``240 + 8d + c``) in the format of the
``SUMMARY`` result word, type field included. Bank 1 also supplies the trained centers of a
``RETRAIN``.

Sequencer. Each PC has a pending bit for each direction. ``TRAIN`` sets both
bits of all 32 PCs, and ``RETRAIN`` sets the bits of its mask and directions.
The sequencer grants PCs that have a pending bit and are not training,
round-robin from the PC after the last one granted (from PC 0 after a
reset), while fewer than
``MAX_ACTIVE`` PCs are training. A grant sends the PC's pending bits as its
run's directions and clears them. A request for a PC that is queued merges
into the pending bits, and the later request decides whether the run starts
from ``START_CODE`` or from the trained centers. A request that arrives while the PC is training sets
pending bits again, so that those directions are trained in a later run,
even if the current run trains them too. The response of ``TRAIN`` and
``RETRAIN`` is sent when the PCs are queued, not when they are trained. A
request that meets the PC's grant is merged into that run or trained in a
later run, and which is free.

Extra read run. A run of both directions that leaves any byte of its PC
unrepairable sets the PC's read pending bit once, after the repair mapper
has judged the run and while the PC is still busy, so that read is
ranked again against the write lanes that the run just found (the ``MASK``
of that read run carries them). If the PC had no pending bit, that read run
starts from the trained centers; otherwise the pending request decides, as
above. A run of one direction never sets a pending bit, so the extra run
comes at most once for each run of both directions. It is a run like any
other: it writes its results, ``repair_map`` words and ``fail_log`` entries
and sets the PC's bit in ``STATUS[63:32]`` again. The PC's bit in ``STATUS[31:0]``
stays set from the run of both directions to the end of its extra read run.

Repair. When a run ends, the repair mapper finds each byte's narrow lanes in
each direction of the run. A lane is narrow in a direction if it has no eye
there or its width is below ``MIN_WIDTH``. For a direction that is not in the
run, the byte's narrow lanes of that direction are taken from its
``repair_map`` word, as the last run of that direction left them, where that
direction's Vref valid bit is set for the PC, and are none where it is clear
(the same lanes that the run's ``MASK`` carried). A lane is
narrow if it is narrow in either direction. A byte with no narrow lane among
lanes 0 to 8 gets no repair. A byte with exactly one narrow lane among lanes 0
to 8 and a spare that is not narrow is repaired: that lane is replaced by the
spare. Any other byte with a narrow lane among lanes 0 to 8 is unrepairable
and gets no repair.
The byte's word in ``repair_map`` is written with the narrow lanes of both
directions, and the repair is loaded into the PHY with ``phy_rpr_load``. The
run's narrow-lane entries in ``fail_log`` are those of its own directions.
The Vref valid bits are registers without reset, undefined at power-up
like the memories, so the host starts with ``TRAIN``, which trains both
directions and whose read ranking uses no stored lanes.

At the top a PC counts as queued or training from its grant until its results
are in the top's memories and its repair command has been sent to the
partition, so that a new grant never overtakes the repair of the run before
it. The repair strobe reaches the PHY port at most 16 core cycles after the
PC's busy bit clears.

``RESTORE`` is answered ``BUSY`` if any PC of its mask is queued or
training. It is answered ``BAD`` if the Vref valid bit of a chosen direction
(data bits 32 and 33) is clear for any PC of its mask, and then loads nothing.
Otherwise it loads, for each PC of the mask, the chosen directions'
codes and Vref from ``trained_rd`` or ``trained_wr`` (a direction's codes and
Vref in one strobe cycle, read before write) and the repairs from
``repair_map``, and is answered when all load commands have been sent to the
partitions. Its last strobe reaches the PHY port at most 16 core cycles after
the response's trailer leaves the core, so the answer and the strobe can come
in either order. A restore sets
the PC's trained bit. Codes of lanes whose trained field is not valid are
loaded as stored.

Top memories
------------

=================  ===========================================================
memory             contents
=================  ===========================================================
``trained_rd``     word ``5c + g`` (PC ``c``, group ``g``): the read centers
                   of the PC's lanes ``8g`` to ``8g + 7``, as in the result
                   banks; words 160 to 163: the read Vref codes, PC ``c`` in
                   word ``160 + c / 8`` at bits ``8(c % 8) + 7 : 8(c % 8)``,
                   code at bits 5:0, bit 6 undefined, valid at bit 7
                   (cleared when a run of the direction is granted, before
                   the partition is told to train, and set when the
                   direction's ``SUMMARY`` word is written, with or without
                   an eye)
``trained_wr``     the same for the write direction
``repair_map``     word ``B`` (byte 0 to 127): bit 31 repaired, bit 30
                   unrepairable, bits 29:26 replaced lane (0 if none), bits
                   25:16 the byte's narrow lanes in the read direction (bit
                   ``16 + j`` for lane ``j``), bits 15:6 those in the write
                   direction (bit ``6 + j``), bits 5:0 zero
``fail_log``       circular log: entry ``n`` at word ``n mod 256``. Bits 31:28
                   kind (1 narrow lane, 2 byte repaired, 3 byte unrepairable),
                   27:23 PC, 22:21 byte of the PC, 20:17 lane of the byte,
                   15:8 width in the read direction, 7:0 width in the write
                   direction (0 for a lane without an eye and for a
                   direction not in the run)
=================  ===========================================================

A run of a PC writes its directions' words of ``trained_rd`` and
``trained_wr``, its four ``repair_map`` words, and one ``fail_log`` entry for
each narrow lane, then one for each repaired or unrepairable byte, in lane
order: first the narrow-lane entries of the PC, then the byte entries. A byte
entry holds the replaced lane (0 if the byte is unrepairable) and the spare's
widths. Two partitions' results that reach the same memory are written one
word a cycle in the order the intake takes them; both land and the order
between partitions is free. A core reset sets ``FAIL_COUNT`` to 0, and the
next entry is entry 0.

Partition commands
------------------

The top drives ``cmd_`` with one-word commands, in the link protocol above.

======  ===============  =====================================================
opcode  command          fields
======  ===============  =====================================================
0x1     ``CFG``          bits 43:32 register address (0x003 to 0x00D), bits
                         31:0 value
0x2     ``MEM_RD``       bits 39:36 bank (0 to 9), bits 7:0 word address
0x3     ``TRAIN``        bits 42:40 PC, bits 33:32 directions (bit 32 read,
                         bit 33 write), bit 34 start from the trained centers
0x4     ``LOAD_CODE``    bits 42:40 PC, bit 39 direction, bits 38:35 quad,
                         bits 31:0 four lanes' fields (lane ``4 quad + k`` at
                         bits ``8k + 7 : 8k``)
0x5     ``LOAD_VREF``    bits 42:40 PC, bit 39 direction, bits 5:0 code
0x6     ``LOAD_RPR``     bits 42:40 PC, bits 37:36 byte, bit 4 enable, bits
                         3:0 lane
0x7     ``APPLY``        bits 42:40 PC, bit 39 direction, bit 0 delay codes,
                         bit 1 Vref, bit 2 repairs: raises the chosen load
                         strobes of the PC for one cycle, all in one cycle
0x8     ``MASK``         bits 42:40 PC, bits 39:0 the other direction's
                         narrow lanes for the PC's next ``TRAIN`` of one
                         direction (lane ``j`` of byte ``b`` at bit
                         ``10b + j``)
======  ===============  =====================================================

Bits 63:60 hold the opcode, and unused bits are zero. Bits 59:44 are zero in
every command. The top never sends ``TRAIN``, ``MASK``, ``LOAD_*`` or
``APPLY`` for a PC that is training, and the partition ignores such a command.
The top sends ``MASK`` for a PC right before each ``TRAIN`` of one direction
for that PC: bits ``10b + j`` hold lane ``j`` of byte ``b`` from the PC's
``repair_map`` word ``4c + b`` (bits 25:16 when write is trained, bits 15:6
when read is), or zero for all bytes when the Vref valid bit of the
direction not trained is clear for the PC. A ``TRAIN`` of one direction ranks
against the ``MASK`` sent ahead of it. A ``TRAIN`` of both directions does
not use it, and its read ranking overwrites the PC's mask with read's own
narrow lanes. The masks are zero after a core reset. The top sends
``CFG`` only while no PC is queued or training.

Partition results
-----------------

======  ===============  =====================================================
type    word             fields
======  ===============  =====================================================
0x1     ``RESULT``       bit 59 direction, bits 58:57 kind (0 left, 1 right,
                         2 center), bits 56:54 PC, bits 53:50 quad, bits 31:0
                         four lanes' fields
0x2     ``SUMMARY``      bit 59 direction, bits 56:54 PC, bits 52:48 best
                         step, bits 47:42 its Vref code, bits 41:36 data lanes
                         with an eye, bits 35:28 smallest data-lane width,
                         bit 27 coarse scan used at the best step, bit 26 no
                         step had an eye on any lane
0x3     ``DONE``         bits 56:54 PC, bits 33:32 the run's directions
0x4     ``READ``         bit 59 half (0 bits 31:0, 1 bits 63:32), bits 31:0
                         that half of the word read
0x5     ``READ_BUSY``    the counter bank's PC is not idle
======  ===============  =====================================================

Bits 63:60 hold the type, and unused bits are zero. After a run the partition
streams, for each direction of the run (read first) and each group ``g`` from
0 to 4: the left words of quads ``2g`` and ``2g + 1``, then their right words,
then their center words; then the direction's ``SUMMARY``. ``DONE`` follows
the last direction's summary. The two ``READ`` words of a ``MEM_RD`` follow
each other, low half first, and may fall between two words of a result
stream. The PC counts as training in the partition until its ``DONE`` word has
been sent. A ``MEM_RD`` of a counter bank whose PC is not idle is answered by
one ``READ_BUSY`` word. The result streams of two PCs never interleave.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asserted asynchronously. Each is taken
into each clock domain through a synchronizer and then two more register
stages, so every synchronous reset, the link's ready and the framers see it
only at a clock edge. The partitions' ``core_srst_n`` comes from the core
domain's reset through two further register stages. The partition's registers
are reset at the second ``core_clk`` edge at which ``core_srst_n`` is low, and
run again from the second edge at which it is high.

=====================  =====================================================
event                  what is seen at the ports
=====================  =====================================================
core reset alone       all training is aborted and the queue is emptied;
                       ``phy_dly_load``, ``phy_vref_load``, ``phy_rpr_load``
                       and ``phy_pat_start`` stay low, so the PHY keeps its
                       delays, Vref and repairs; the SRAM contents are kept;
                       the registers return to their reset values;
                       ``cfg_rx_ready`` is low; every request already taken
                       and not yet answered is answered ``RESET``, in order,
                       before any later response; a response that was cut
                       after its data word is completed with a ``RESET``
                       trailer; the rest of a request cut after its header is
                       taken and answered ``RESET``, and the answer may leave
                       before the rest arrives
link reset alone       the link framing is reset; ``cfg_rx_ready`` is low;
                       responses owed to requests taken before the reset are
                       never sent; a request that had reached the core may or
                       may not take effect (the order is free), and its
                       response is discarded; training goes on
both                   both of the above
=====================  =====================================================

Each reset must be held low for at least 8 cycles of both clocks, with both
clocks running. The top's core registers see a core reset at the third or
fourth ``core_clk`` edge after it is asserted, and the partitions' at the
eighth edge at the latest, so a load strobe can still rise in the first seven
cycles of a reset. Result words that a partition sends between the top's reset and its
own are discarded by the top. A run cut by a core reset leaves its
directions' Vref valid bits clear, so the top's memories may hold centers of
two runs, and a ``RESTORE`` of those directions is answered ``BAD`` until a
later run of the direction ends.

A link reset alone restarts the framing at the block's side only. The far end
of the link must restart its own framing in both directions with the same
reset and drop the words that were in flight, because a word that crosses the
reset is otherwise taken as the wrong part of a packet.

``cfg_rx_ready`` is low while either domain is in reset and rises only after
both domains' resets have passed their synchronizers. It is low from the fifth
``cfg_clk`` edge after either reset is asserted, at the latest. A request offered in the
first cycle after a reset ends waits for ``cfg_rx_ready`` and is then handled
as any other. ``cmd_ready`` and ``res_ready`` are low while the partition or
the top is in reset.
