Kit-update ECO, trial on the databases before the shared spare
==============================================================

The ECO scripts ran on a copy of the routed databases of the build of commit
``9010358`` (the RTL before the change for the shared spare), to size the
job before the release candidate. ``make eco-counts`` found no XOR2xp5 or
XNOR2xp5 at either level, because the flow's don't-use list already bars the
fractional drives, and 2,955 FAx1 in the partition (1,937 L, 792 R, 226 SL)
and 163 at the top.

Timed with the updated RC before any edit, the partition kept 15.2 ps of
setup at SS (18.5 ps with the released rules) and flat timing across the
hierarchy fell from 18.5 ps to 0.0 ps.

=======================================  ==============  ==============
figure                                   partition       top
=======================================  ==============  ==============
cells added in place of FAx1             8,814           470
changes beyond the replacements          8 resized       12 added, 21 resized
limit, 4% of frozen instances            6,236           2,296
frozen instances moved                   0               0
sign-off setup SS / hold FF (ps)         +16.1 / +9.3    +15.5 / +10.2
sign-off electrical                      pass            pass
=======================================  ==============  ==============

Flat timing of the ECO hierarchy met setup by 5.5 ps and hold by 9.4 ps.
Both ECO netlists were proved equal to the RTL and every scan chain shifted.
A bad case of the equivalence check (one rebuilt sum flipped) ended with no
answer rather than a counterexample, which the check counts as a failure.
The spread IR check was not run, since it reads the power of whole runs.
These figures belong to the frozen copy; the release candidate's ECO will
repeat them on its own databases.
