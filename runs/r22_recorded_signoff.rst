Run r22: recorded sign-off of release 1.1
=========================================

``make signoff SIGNOFF_ARGS=--record`` ran in the clean checkout of run r21
at commit 3c310bf, whose only change from the flow of run r21 is the
committed ``views/``. No stage reran. The sign-off command took 23 minutes
and the own checks 13 minutes on 8 threads, with ``make power`` and
``make clock-report`` running beside the sign-off command. ``lock`` is not applicable in a
checkout outside the project's folder.

::

   FAIL  clocks       14 of 16 items passed, 1386 s
           fail slew/func/TT: 69.415 ps (at most 60), u_array.u_seq.pending_write[0]_reg/CLK; 17 of 19443 pins over
   OPEN  mutants      1 of 2 items passed, 660 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   SIGNOFF FAIL sga (not signed off): 26 passed; failed: clocks; open: mutants; not applicable: lock, frozen, antenna, levels, faults, record

Own checks: ``xcheck``, ``metrics`` (99.0% of flops gated, 0.22% SLVT),
``scan-sim`` (9 chains, 19,433 flops, no mismatch) and ``view-check`` pass,
and ``power`` fails on the quarter-load ratio at 41.1%.

Clock slew
----------

All 17 pins over the limit hang on one leaf of the free registers' tree,
``clknet_4_7_0_clk_regs``. The tree builder placed its ``BUFx12`` at
(35.0, 104.4) um, while its 23 flops (the sequencer's counters and pointers
and the graph loader's window flag) lie at x = 2 to 24 um, up to 43 um away,
behind 11.6 fF of wire. The far flops see 74.3 ps at SS (69.4 ps at TT)
against 35.0 ps at the buffer. The leaf sat in the same place from the tree
stage on, where the placement estimate gave 48.9 ps at worst, so no stage
saw it. An SLVT or ``BUFx12f`` swap of the buffer reaches only 71.4 and
70.0 ps at SS, because the wire dominates. The register move of the tree
stage moves a register only to a nearer leaf, and this is the west-most leaf
of its source.

A routed clock ECO was tried on a copy of run r21's ``5_vt_eco`` database:
every leaf with a flop over 62 ps of clock slew at SS (only this one) moved
to its flops' centre, legalised with 0.3 um of displacement, and the
incremental global and detailed routing of its nets ended with no violation
after 9 minutes. The session then stopped before it saved the database,
because its script was edited while it ran, and the ECO was not repeated,
put into the flow or signed off in this release.

Figures
-------

=======================================  ==============================  ==============================
Figure                                   Run r19 (release 1.0)           Run r22 (release 1.1)
=======================================  ==============================  ==============================
Setup at SS, ``func`` and ``shift``      +16.4 ps, +960.7 ps             +23.6 ps, +930.0 ps
Hold at FF, both modes                   +1.2 ps                         +5.6 ps
Clock slew at TT                         49.0 ps                         69.4 ps (17 pins over)
Port registers off the mean, SS          56.7 ps (2.1 ps of margin)      49.5 ps (9.3 ps of margin)
Port registers off the mean, TT and FF   51.9 ps, 48.6 ps                34.3 ps, 26.1 ps
Clock skew over all registers, SS        197.5 ps                        153.2 ps
Data slew at SS                          310.7 ps                        317.3 ps
IR drop, VDD and VSS                     1.28%, 1.74%                    1.28%, 1.74%
Power at full load, sign-off             86.30 mW                        85.34 mW
Placed cells (hold cells)                145,559 (8,388)                 146,877 (7,267)
Mutants, all and control                 26 of 30, 18 of 20              24 of 30, 19 of 20
Coverage, lines and branches             100%, 100%                      100%, 100%
DRC, LVS, routing                        clean                           clean
=======================================  ==============================  ==============================

Power, by ``make power`` on the same database with its SPEF (TT, mW):

=========  ======================  ======================
Load       Run r19                 Run r21
=========  ======================  ======================
Full       21.62                   20.66
Quarter    9.75 (45.1%)            8.49 (41.1%)
Idle       1.28 (5.9%)             1.10 (5.3%)
=========  ======================  ======================

By unit (``make power-breakdown``), the trunk came to 0.73 mW at every load
(0.91 mW in release 1.0, 1.11 mW in run r20), the sequencer to 0.90 mW and
groups 2 to 5 at quarter load to 0.19 mW. The specification's Power section
has the budget against these figures.

Release run
-----------

``signoff run signoff/sga.toml --release`` on the same checkout and
database::

   PASS  rebuilt      7 of 7 items passed, 0 s
   FAIL  mutants      1 of 2 items passed, 398 s
   FAIL  clocks       14 of 16 items passed, 1512 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL sga (not signed off): 27 passed; failed: mutants, clocks; not applicable: lock, frozen, antenna, levels, faults

A release run allows no open item, so the mutant score fails there too. The
record check compared the 21 figures of ``runs/signoff.csv`` with the
database and found them equal.

What failed or went unchecked
-----------------------------

Clock slew and the mutant score fail, and the quarter-load ratio fails the
own power check. The mutants' survivors were not given new runs, since the
testbench is held as in release 1.0. The DRC deck runs on a sample of
windows, and the SRAM views are typical only.
