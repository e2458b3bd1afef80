Placement after the partition registered its reset
===================================================

The partition RTL of commit ``28b7a47`` registers ``core_srst_n`` at the pins,
stages the step figure and the probe length, and decodes the probe for the
search units, as the first placement asked. Both levels went through the
unchanged flow to repaired detailed placement, at SS with ideal clocks and
placement wires, in the functional mode. The top RTL is that of commit
``e72b5f6``.

Results
-------

=========================  ===============  ===============  ===============  ============
figure                     partition,       partition,       partition,       top,
                           bd6590c          28b7a47          ea9a72b          180e0ce
=========================  ===============  ===============  ===============  ============
synthesized cells          164,197          166,922          167,263          21,029
registers                  34,030           34,700           35,076           8,437
die (um)                   350.78 x 141.48  352.94 x 142.29  352.94 x 142.29  1,438.99 x
                                                                              207.36
worst setup slack (ps)     -133.1           -6.6             +7.3             +37.0
total negative slack (ps)  -421,018         -26.0            0                0
failing registers          1,586            4                0                0
worst hold slack (ps)      +22.2            +20.0            +20.6            +17.7
utilization after repair   70.2%            70.1%            69.9%            70.9%
SLVT cells after repair    9.3%             10.9%            8.2%             1.5%
=========================  ===============  ===============  ===============  ============

On commit ``28b7a47`` the partition came within the 35 ps (5% of the period)
allowed at placement. Its four failing registers are bits of
``figure_width`` in the PCs' control, all from ``eye_count``:

::

    43.34   43.34 v g_pc[6].u_pc/eye_count[1]/QN (SDFHx4_ASAP7_75t_SL)
    ...     22 gates of compare and select, 26 um of wire
            648.45 v g_pc[6].u_pc/figure_width[5]/D
             -6.63   slack (VIOLATED)

The path is logic alone (568 ps in 23 gates).

The next run took the partition RTL of commit ``ea9a72b`` (per-PC copy of the
threshold, one-hot probe kind, ranked byte figures) and a flow that joins the
scan port buffers to the supply nets, which the grid check had found open (34
supply pins). The partition then met its clock with no failing register. Its
latest path now starts at ``byte_width`` and still ends at ``figure_width``
(+7.3 ps). The two changes were not run apart, so the share of each in the
13.9 ps gained is not known.

In that last run both placed netlists were proved equal to their RTL with
``scan_en`` held low, and both levels pass the floorplan and scan check
(utilization 62.9% at the floorplan, 16 partition chains of 2,192 and 2,193
flops, 72 top chains). The macros and grid checks of the sign-off pass at both
levels. Its early run (constraints, exceptions, taps) passed on this
partition placement, and at the top on the placement of commit ``28b7a47``.

Not checked
-----------

Hold, the clock tree, routing and the shift mode are not judged here. The
partition's cell count (167,263) is still over the 110,000 cells a level that
the sign-off machine is known to fit, and no whole sign-off run has been tried
at this size.
