Chittoor-TRN design review
==========================

The plan of the block, which is its specification with the floorplan and
clocking, is reviewed before design work starts. The reviewers have no part
in the plan and get only the requirements and the plan. Their task is to
break it. They work concrete cases through it step by step (area and pin
counts against the floorplan, timing budgets across the level boundary and
the corners, the clock and power plans, and the design's own hazards),
recompute its budgets, and report only the faults that they can show with a
failing case. The plan is then fixed, and each fix names the test or run
that covers it. A later change of the architecture gets the same review.

The first review read the first version of the architecture in three passes,
one for ordinary operation, one for limits and mode changes and one for
budgets, and found faults DR-1 to DR-10. It also recomputed and found sound
the counter-bank addressing and the pre-counter bound, the result and
trained-code memory maps, the 5-cycle lane path, the top's aspect with its
48 um north band, the SRAM pairs and pin sides, the south-edge pin density,
the one-cycle counter-bank update, the IR split, the layer plan and the 72
scan chains. The partition outline it checked was 266 x 107 um, and the fix
of DR-10 grew it to 278 x 111 um (Chittoor-TRN specification, Floorplan).

A second review read the plan and the requirements again and found faults 11
to 15 by reading them. Nothing was run for it.

A third review read the changes made to the plan after that (the link
protocol, the two-word packets and the owed-request queue, the reset stages,
the training rules that the plan had left open, the sizing decision and the
relay stages on the partition links) and found faults 16 to 26, each with a
worked case. It used the kit's wire and buffer data for the hauls of fault 22
and a small model of the link rule for its buffer depth.

A fourth review read the amendment after the first full pass (the spare
shared by both directions, the kit-update ECO, the fixed outlines and the
top's static IR) with the requirements and the whole plan, worked cases by
hand and ran nothing. It found faults A-1 to A-6.

The top testbench has four runs: workload, search (step choice, eye shapes,
counts, a retrain from split eyes, register checks and link resets),
service (repairs, one-direction runs, thresholds, a PC with
``phy_rx_valid`` low, retrain merging, core resets and restores) and spare
(the shared-spare cases from a random power-up state, and an access in the
first cycle after each reset). The partition testbench has twelve runs
named after what they test. The model self-test is
``python3 model/test_model.py``. A check named in
the table is a check of the sign-off command at both levels. A row marked
"passes" is covered by runs that pass on the RTL of the commit that the
README names.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 14 6

   * - no.
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-1
     - At a Vref step boundary the next start code waited for the flush round
       and the result writes, and reached the port 25 to 120 cycles after the
       last UI, against the limit of 7.
     - high
     - The boundary loads at cycle 5 like any probe. The settle time covers
       the flush round, and results drain from the search units in the
       background.
     - top workload and search, partition counts
     - passes
   * - DR-2
     - A step with two lanes 50 codes wide and 38 lanes without an eye
       outranked a step with all 40 lanes 30 wide.
     - high
     - Steps are ranked by the number of data lanes with an eye, then by
       the smallest data-lane width. The earlier step wins a tie.
     - top search, partition best_step
     - passes
   * - DR-3
     - After a sweep whose best step was 12 of 25, the PHY kept step 24's
       Vref, the write sweep overwrote the read Vref, and no trained Vref was
       kept for a restore.
     - high
     - The best step's Vref is loaded with its centers. ``phy_vref_target``
       gives the direction, and the trained Vref codes are kept in
       ``trained_rd`` and ``trained_wr``.
     - top search and service, partition loads
     - passes
   * - DR-4
     - From a fixed start at 64, a lane with an eye from 70 to 110 had none.
       A split pass set (20 to 33 and 64 to 70) gave a center of 45, which
       fails.
     - medium
     - Each step starts from the last center, a failed start makes a coarse
       scan of eight codes, and a last probe checks the center.
     - top search, partition eyes
     - passes
   * - DR-5
     - Only centers reached the top, so a lane 6 codes wide was never found
       narrow and the spare's width was never checked.
     - medium
     - The partition streams left, right and center of both directions, and
       the mapper computes the widths.
     - top service
     - passes
   * - DR-6
     - A core reset in mid-response lost the second word on a link whose far
       end was not reset. A cut request's data word was later taken as a
       header. After a link reset a new request got an old response.
     - high
     - Framing lives in the ``cfg_clk`` domain and is reset only by
       ``cfg_rst_n``. Cut packets are completed, and a link reset makes the
       decoder discard the responses owed before it.
     - top search and service
     - passes
   * - DR-7
     - The repairs were levels from reset registers, so a core reset in
       service put a repaired byte back on its failing lane.
     - high
     - The PHY takes repairs only on ``phy_rpr_load``, which stays low in
       reset. ``RESTORE`` reloads them from ``repair_map``.
     - top service
     - passes
   * - DR-8
     - A lane that fails every UI saturates its count at 255 and passed at a
       threshold of 255.
     - medium
     - A saturated count always fails, and the threshold is 0 to 254.
     - top service, partition threshold
     - passes
   * - DR-9
     - Only the Gray pointers had exceptions, so the 1,024 FIFO word paths
       were checked in one cycle between edges of the two clocks that come
       within a few picoseconds, and failed setup. Clock groups would leave
       them unconstrained.
     - high
     - Every path between the clocks gets a maximum delay of one core period,
       without clock latency, and no hold check, in both modes.
     - checks sdc, constrained, exceptions, crossings
     - passes at the partition (runs 012 and 014) and at the top (run 013)
   * - DR-10
     - About 3,976 partition ports (the plan's count, 3,991 but the clock in
       run 001) had no buffer, which the electrical check fails. A buffer at
       SS takes 24 to 30 ps on an input and about 60 ps on an output, from
       the kit's cell data, against the 25 ps allowed.
     - medium
     - Every port of both levels has a buffer. The partition's PHY budgets
       are 320 ps in and 340 ps out.
     - check electrical, flat-timing script
     - passes (run 012): electrical at both levels, and setup and hold
       across every partition boundary in flat timing
   * - 11
     - The best-step figure always left out the spare, so a step at which the
       spare is dead and a data lane narrow, which makes a healthy byte
       unrepairable, could win.
     - medium
     - The narrowest of all ten lanes of each byte, spare included, is left
       out.
     - top search, partition best_step
     - passes
   * - 12
     - A retrain request merged into a running run of its PC could lose its
       direction.
     - medium
     - Pending bits for each PC and direction are cleared at the grant and
       set again by any later request.
     - top service, partition retrain
     - passes
   * - 13
     - A reset asserted between clock edges reached synchronous logic
       directly, could corrupt SRAM contents that must survive, and could end
       a link transfer at one side only.
     - high
     - Every reset synchronizer output passes two plain register stages
       before any synchronous reset, ready or framer uses it.
     - top service, partition reset
     - passes
   * - 14
     - ``phy_rx_valid`` had no defined effect, so a PC that returned no data
       could train as perfect.
     - high
     - A window cycle with ``phy_rx_valid`` low counts four errors on every
       lane of the PC, and the pattern advances every cycle.
     - top service, partition valid_low
     - passes
   * - 15
     - A core reset alone dropped the responses owed, so later responses were
       matched to the wrong requests.
     - high
     - The framer in the ``cfg_clk`` domain keeps the owed requests and
       answers each with ``RESET`` after a core reset.
     - top service
     - passes
   * - 16
     - The first syntheses gave 167,263 to 184,069 cells at 320 checkers
       (runs 003 and 001). The 160-checker build keeps both lanes' search
       state and came to about the same count (150,037 against 152,606 at
       320 in run 009), so lowering the sizing parameter does not bring the
       partition under the roughly 110,000 cells a level that the sign-off
       machine fits.
     - high
     - 320 checkers and the throughput goal are kept, because no value of the
       parameter fits. The cells are cut where the function allows, and the
       partition's whole sign-off run at its final size decides whether the
       machine serves.
     - synthesis in runs 001, 003 and 009, the partition's whole sign-off
       run (run 012), which fitted in about 32 GB on 2 cores
     - passes
   * - 17
     - The floorplan was derived from 69,000 cells. At the measured count the
       planned core would be about 90% full, by the review's estimate. At 63%
       the count of run 001 needed a partition die of 360.72 x 145.53 um
       against the plan's 278 x 111 um.
     - medium
     - The flow sizes both outlines from the synthesized area at 63%, and the
       specification gives the derivation.
     - floorplan check
     - passes
   * - 18
     - A run of one direction judged only that direction, so a retrain of the
       write direction removed a repair that the read direction still needed.
     - high
     - Each ``repair_map`` word keeps the narrow lanes of each direction, and
       a run uses the stored mask of the direction that it does not train.
     - top service
     - passes
   * - 19
     - Each direction leaves out its own narrowest lane in the best-step
       figure, but one spare serves both directions, so the two directions
       can choose steps that together make a byte unrepairable.
     - medium
     - Each direction ranks a step against the union of its own narrow
       lanes and the other direction's. The left-out lane is the one the
       repair would replace, or the spare when it would replace none
       (interface manual, Training). This is the RTL change after freeze.
     - model self-test, partition spare, top spare
     - passes
   * - 20
     - A core reset during result intake leaves the top's memories with parts
       of two runs, and a later restore loads centers and a Vref code of
       different runs.
     - medium
     - Each PC and direction has a Vref valid bit, cleared when a run of the
       direction is granted and set when its summary's Vref word is
       written. The 64 bits are registers without reset, so they outlast a
       core reset as the memories do, and reads of words 160 to 163 show
       them at bit 7. A restore of a direction whose bit is clear for a PC
       of its mask is answered ``BAD`` and loads nothing.
     - top service
     - passes
   * - 21
     - After a link reset alone, a data word that the far end sends after the
       reset is taken as a header, and a cut response shifts the far end's
       framing.
     - medium
     - A link reset must restart the far end's framing in both directions,
       which the interface manual states as an integration rule.
     - top search
     - passes
   * - 22
     - A receiver that keeps ready high with three places free can lose a
       word, and the plan's registers above the partition pins failed
       placement timing by 612 to 735 ps (run 004).
     - medium
     - Ready stays high only with four places free plus two for each further
       stage, and relay stages carry the partition links across the north
       band.
     - top workload, the relay's own test, placement in run 004
     - passes
   * - 23
     - A reset that falls in the setup window of the first plain stage
       reaches the partitions one edge later than the plan said.
     - low
     - The interface manual gives the eighth edge as the latest, so a load
       strobe can rise in the first seven cycles.
     - top service, partition reset
     - passes
   * - 24
     - Result words that a partition sends between the top's reset and its
       own arrive while the top's logic is in reset.
     - low
     - The outcome is stated: the top discards them. The partition's run is
       aborted by the same reset.
     - top service
     - passes
   * - 25
     - The fields of a lane with no eye after a coarse scan could take either
       the start code or the first passing coarse code.
     - low
     - They take the start code as it was before the coarse scan.
     - top search, partition eyes
     - passes
   * - 26
     - The load of the best centers at the end of a direction comes up to 256
       cycles after the last window, beyond the 7-cycle step budget.
     - low
     - The 7-cycle budget binds a lane's search steps, that is every probe
       load. The end-of-direction load is bounded at 256 cycles.
     - top workload and search, partition counts
     - passes
   * - A-1
     - At boot, read ranked against an undefined ``repair_map`` word, and a
       power-up word marking write lane 6 narrow moved read from a 30-code
       step to a 14-code step. A run of both directions where write has lane
       5 narrow at every step ended unrepairable although another read step
       would have repaired it.
     - high
     - In a run of both directions read ranks on its own lanes and write on
       read's. A run of one direction uses stored lanes only where the other
       direction's Vref valid bit is set. A run of both directions that
       leaves a byte unrepairable queues one extra read run, which ranks
       against the write lanes just found.
     - model self-test (cases d and e), partition spare, top spare from a
       random power-up state, four-state check
     - passes
   * - A-2
     - Read has lanes 3 and 5 narrow. Write step 9 (lane 3 with no eye)
       outscored write step 7 (lane 8 at 20, the rest at 30) while being no
       better, because an unrepairable byte still left out its narrowest
       lane.
     - medium
     - An unrepairable byte leaves out the spare and counts every lane 0
       to 8 that is narrow in the union as a lane without an eye.
     - model self-test, partition spare, top spare
     - passes
   * - A-3
     - With ``MIN_WIDTH`` 12, a step with lane 4 at 13 and the rest at 20
       beat a step with every lane at 16, and lane 4 then served at 13.
     - medium
     - A healthy byte leaves out the spare. The second review's case (spare
       at 10, lane 3 at 12, ``MIN_WIDTH`` 20) still picks the all-40 step.
     - model self-test (cases b and c), partition spare, top spare
     - passes
   * - A-4
     - No replacement of a banned cell fits its old slot, and legalizing
       about 6,000 full adders a partition (the review's estimate, 3,277
       FAx1 counted in runs 018 and 020) moves enough neighbours to use up
       the 4% change budget before any timing repair.
     - high
     - The banned instances are counted on the frozen netlists first,
       unchanged instances are locked during detailed placement, and the
       removed full adders are listed under the frozen check's exceptions.
     - ECO run record, ECO sign-off configurations
     - passes: run 018 replaced 3,277 FAx1 in the partition and 158 at the
       top with 12 and 9 further changes against 6,399 and 2,558; in run 020
       the partition's ECO level gives SIGNOFF PASS and the top's SIGNOFF
       OPEN, with only the IR item of sign-off's model open, as at the base
       level
   * - A-5
     - The partition could not judge narrow lanes (``MIN_WIDTH`` was beyond
       its register range) or receive the other direction's lanes (40 bits,
       where ``TRAIN`` had 38 free).
     - low
     - The partition holds ``MIN_WIDTH``, and the lanes come in a ``MASK``
       command of their own ahead of ``TRAIN``.
     - partition spare (``MIN_WIDTH`` 20 with a 15-code lane), top spare
     - passes
   * - A-6
     - The ECO was to start only after both levels sign off, though the
       top's IR item stays open as a fault of the check, and the ban named
       three threshold flavours where the kit ships a fourth.
     - low
     - The ECO starts from the best routed databases with that item listed,
       and the ban matches the cell names in every flavour.
     - banned-cell count over every flavour, ECO run record
     - passes: run 018 counted FAx1 in the L, R and SL flavours and ran on
       the release candidate with the IR item listed
