Run r25: release 1.1 rebuilt and signed off from a clean checkout
=================================================================

A clean checkout of commit 56c6d64, with an empty build folder, ran
``make signoff SIGNOFF_ARGS=--record`` on 8 threads: synthesis, the whole
flow with the routed clock ECO, the views, the sign-off command and the own
checks, in one command. It started at 08:49 and ended at 11:38, 2 hours 49 minutes,
of which the sign-off command took 34 minutes and the own checks 11; a CI
run shared the machine for 13 minutes of it.

The rebuild repeats runs r21 and r23: the synthesized netlist, the routed
database ``5_route.odb``, the final database ``6_final.odb``, its DEF and
the final netlist have the same SHA-256 as those of the build folder of runs
r21 and r23. The GDS and the SPEF carry the date they were written, so their
SHA-256 differ; KLayout's ``LayoutDiff`` finds the two GDS files identical,
and the two SPEF files are equal line for line without their ``*DATE``
line.
The clock ECO moved the same leaf to the same place, and the flow's
figures at each stage were the same: setup +0.4 ps and hold +10.1 ps after
the tree, +1.6 and +13.1 ps at global routing, router violations 0, and
+23.6 and +2.9 ps after the threshold-voltage ECO.

::

   OPEN  mutants      1 of 2 items passed, 403 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  clocks       16 of 16 items passed, 1795 s
   PASS  routing      6 of 6 items passed, 2049 s
   SIGNOFF OPEN sga (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, levels, faults, record

The ``rebuilt`` check found the views of this build equal to those committed
from run r23. Own checks: ``xcheck``, ``metrics``, ``scan-sim`` and
``view-check`` pass, and ``power`` fails on the quarter-load ratio at 41.1%
(20.659, 8.491 and 1.102 mW at full, quarter and idle load, as in run r24).

``runs/signoff.csv`` as this run wrote it equals, byte for byte, the
committed one that run r24 wrote.

What was not checked
--------------------

``lock`` is not applicable in a checkout outside the project's folder; it
passes there. The mutant score stays open, and the quarter-load ratio fails
the own power check, as in run r24.
