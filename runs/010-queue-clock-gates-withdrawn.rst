Clock gates on the partition's queues, withdrawn
================================================

Commit ``a55dcf0`` put the partition's command and result queue entries and
the counter banks' read words behind clock gates of their own, in place of
their load multiplexers. Both levels were built with it from synthesis to the
routed database with the flow of commit ``9b016c2``, on 8 threads, and
compared with run 009.

=================================  ================  ================
figure                             run 009           with ``a55dcf0``
=================================  ================  ================
partition synthesized cells        136,680           134,998
partition die (um)                 334.4 x 135.0     333.9 x 134.7
partition setup slack, SS (ps)     +16.1             +6.5
partition hold slack, FF (ps)      +10.4             +10.4
top setup slack, SS (ps)           +10.8             +5.7
top hold slack, FF (ps)            +9.9              +7.9
router DRC violations              0 and 0           0 and 0
=================================  ================  ================

The change saved 1.2% of the partition's cells and cost 9.6 ps of setup in
the partition and 5.1 ps at the top. The plan keeps about 15 ps of setup at
SS for the kit update's 10% rise in M2 to M5 capacitance, so the change was
reverted, and the partition RTL is again that of commit ``f6c71c5``. The
paths that lost the slack were not read.

Not checked
-----------

No sign-off check was run on the layouts with the change.
