Cases of the ECO's checks
=========================

These files are inputs of the ECO's own checks, written by hand from kit
cells. ``make eco-checks-cases`` runs them and passes only when each bad case
fails with a verdict rather than an error. The checks that the ECO reuses
from ``scripts/`` (flat timing, scan shift, static drop, SLVT share) have
their bad cases in ``tests/cases/checks``.

=========================  ===================================================
file                       what the check must do
=========================  ===================================================
``dont_use.txt``           the banned cells of the cases, in the form of the
                           updated kit's list
``banned_none.v``          ``banned.py --none`` must pass it: one adder split
                           into MAJIxp5, XOR2x1 and XNOR2x1, and a tap.
``banned_left.v``          ``banned.py --none`` must fail it: one FAx1 is
                           left.
``frozen.def``             the frozen start of the cases: one SRAM, a tap, a
                           filler, 22 cells and two FAx1, so the 4% limit of
                           its 25 instances is one change.
``eco_good.def``           ``changes.py`` must pass it against
                           ``frozen.def``: both adders replaced by cells named
                           after them and one buffer added.
``eco_over_budget.def``    ``changes.py`` must fail the 4% limit with it:
                           the adders replaced, one inverter resized and one
                           NAND2 moved by 216 nm.
``eco_macro_moved.def``    ``changes.py`` must fail the macros with it: the
                           SRAM 1.08 um east of its frozen place, the rest as
                           in ``eco_good.def`` without the buffer.
``wrong_sum.py``           writes a copy of the partition's ECO netlist whose
                           first rebuilt sum is XOR2x1 in place of XNOR2x1;
                           ``make eco-equivalence-bad-case`` must fail the
                           equivalence check on it.
=========================  ===================================================

The equivalence case needs the partition's ECO netlist and takes as long as
the proof, so it stands apart from ``eco-checks-cases``. On the trial ECO it
ended without a proof (exit 2, no relation found between the registers),
where the unchanged netlist was proved equivalent.
