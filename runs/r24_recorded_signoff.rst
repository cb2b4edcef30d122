Run r24: recorded sign-off of release 1.1
=========================================

``make signoff SIGNOFF_ARGS=--record`` ran in the checkout of run r23 at
commit 56c6d64, on run r23's database. Between the flow of run r23 (commit
1771f4a) and this commit only the pending list, the target
``clock-slew-bad``, its script and documents changed, so no stage reran.
The sign-off command took 23 minutes and the own checks 8 minutes on
8 threads. ``lock`` is not applicable in a checkout outside the project's
folder; ``signoff run --only lock`` in the project's folder passes (3 of 3).

::

   OPEN  mutants      1 of 2 items passed, 421 s
   PASS  clocks       16 of 16 items passed, 1366 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   SIGNOFF OPEN sga (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, levels, faults, record

Own checks: ``xcheck``, ``metrics`` (99.0% of flops gated, 0.22% SLVT),
``scan-sim`` (9 chains, 19,433 flops, no mismatch) and ``view-check`` pass,
and ``power`` fails on the quarter-load ratio at 41.1%.

An earlier sign-off of the same database, with the pending list of commit
1771f4a, ended SIGNOFF FAIL on ``clocks`` alone: clock slew passed, and the
check flagged the list's clock slew row, which no longer had a failure
under it. Commit 56c6d64 removed the row.

Figures
-------

=======================================  ==============================  ==============================
Figure                                   Run r22 (commit 3c310bf)        Run r24 (commit 56c6d64)
=======================================  ==============================  ==============================
Setup at SS, ``func`` and ``shift``      +23.6 ps, +930.0 ps             +23.6 ps, +930.0 ps
Hold at FF, both modes                   +5.6 ps                         +2.9 ps
Clock slew at TT                         69.4 ps (17 pins over)          47.3 ps (0 pins over)
Port registers off the mean, SS          49.5 ps (9.3 ps of margin)      49.5 ps (9.3 ps of margin)
Port registers off the mean, TT and FF   34.3 ps, 26.1 ps                34.3 ps, 26.1 ps
Clock skew over all registers, SS        153.2 ps                        152.2 ps
Data slew at SS                          317.3 ps                        317.3 ps
IR drop, VDD and VSS                     1.28%, 1.74%                    1.28%, 1.74%
Power at full load, sign-off             85.34 mW                        85.34 mW
Placed cells (hold cells)                146,877 (7,267)                 146,877 (7,267)
Wire length                              806,144 um                      806,172 um
Mutants, all and control                 24 of 30, 19 of 20              24 of 30, 19 of 20
Coverage, lines and branches             100%, 100%                      100%, 100%
DRC, LVS, routing                        clean                           clean
=======================================  ==============================  ==============================

The worst clock slew at TT is now on a row flop of group 0
(``g_row[1].u_row.match[3]_reg``), not in the periphery. The hold margin
fell from 5.6 to 2.9 ps because the moved leaf's flops take their clock
earlier (run r23).

Power, by ``make power`` on the same database with its SPEF (TT, mW):

=========  ======================  ======================
Load       Run r21                 Run r23
=========  ======================  ======================
Full       20.66                   20.66
Quarter    8.49 (41.1%)            8.49 (41.1%)
Idle       1.10 (5.3%)             1.10 (5.3%)
=========  ======================  ======================

Release run
-----------

``signoff run signoff/sga.toml --release`` on the same checkout and
database, with its own output folder::

   PASS  rebuilt      7 of 7 items passed, 0 s
   FAIL  mutants      1 of 2 items passed, 499 s
   PASS  clocks       16 of 16 items passed, 1548 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL sga (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, levels, faults

A release run allows no open item, so the mutant score fails there. Every
other check passed, and the record check compared the 21 figures of
``runs/signoff.csv`` with the database and found them equal.

What failed or went unchecked
-----------------------------

The mutant score stays open, and the quarter-load ratio fails the own power
check. The mutants' survivors were not given new runs, since the testbench
is held as in release 1.0. The DRC deck runs on 87 of the die's 432
windows, and the SRAM views are typical only. The database was built from a
copied build folder (run r23), not from synthesis in one checkout.
