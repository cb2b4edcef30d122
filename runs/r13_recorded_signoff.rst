Run r13: the recorded full sign-off run
=======================================

``signoff run signoff/sga.toml --record`` ran in full on the final database
of run r12 (flow and RTL of commit 12796ea), with both modes, ``func`` and
``shift``, at SS, TT and FF on sign-off's own extraction. It took 43 minutes
and wrote ``runs/signoff.csv``. The pending list was still that of run r09::

   SIGNOFF FAIL sga (not signed off): 25 passed; failed: slack, clocks,
   electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Three of the four failures were pending rows with nothing left under them.
Hold at FF, data slew at SS and the record file are now met, and sign-off
fails a pending row that no longer covers a miss::

   fail pending/hold/*/FF: nothing fails under the pending row sga:slack:hold/*/FF: remove the row
   fail pending/slew/*/SS: nothing fails under the pending row sga:electrical:slew/*/SS: remove the row
   fail pending/*: nothing fails under the pending row sga:record: remove the row

We removed those rows, listed the two clock misses below, and ran sign-off
in full once more without ``--record`` (run r13b, 39 minutes), which
compares its figures with the recorded file::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN sga (not signed off): 28 passed; open: clocks; not applicable:
   frozen, antenna, rebuilt, levels, faults

Every check other than ``clocks`` passes, and ``clocks`` fails only on the
two listed misses.

Figures
-------

=====================================  =================  =================
Figure                                 Run r09 (r08 db)   This run (r12 db)
=====================================  =================  =================
Setup, func, SS                        +36.7 ps           +18.5 ps
Hold, func and shift, FF               -3.1 ps            +7.3 ps
Worst data slew, SS (limit 320 ps)     341.7 ps           308.7 ps
Clock slew, TT (limit 60 ps)           70.1 ps, 1 pin     78.5 ps, 5 pins
Port register skew, SS (limit 58.8)    21.3 ps            72.9 ps
IR drop VDD, VSS (limit 2%)            1.27%, 1.81%       1.15%, 1.57%
Power, ``test=workload``, TT           85.1 mW            79.0 mW
Routing opens, shorts, rule markers    0, 0, 0            0, 0, 0
Mutants caught                         27/30, 18/20       26/30, 18/20
=====================================  =================  =================

The new worst setup path runs from the compute reset synchroniser into a
merge lane's end-register gate enable. Hold at FF is set by the sequencer's
node-table address into the SRAM.

What failed
-----------

Clock slew at TT, in both modes::

   fail slew/func/TT: 78.54 ps (at most 60), u_result_unit.read_pointer[2]_reg/CLK; 5 of 19244 pins over

Port register skew at SS in ``func``::

   fail port_skew/func/SS/clk: 0.072888 ns (at most 0.0588),
     u_result_unit.read_pointer[2]_reg/CLK at 0.6375, mean 0.5646; 25 of 342 port registers over

Both come from the same place. The tree builder hung nine free registers of
the result unit (``count`` and ``read_pointer``) on the level-4 net
``clknet_4_3_0_clk_regs``, 35 to 72 um from its buffer at x = 120.6 um, and
that net drives no leaf buffer, only a balancing load. The clock tree stage
moves registers off trunk nets only to a leaf that the same net drives, so it
left these alone. At TT and FF the port skew stays within its limit (57.7 and
50.0 ps). The fix is to move such registers to the nearest leaf of the same
source in the clock tree stage, which needs a new tree and routing, and was
not run.

What was not checked
--------------------

The DRC deck ran on 87 of the die's 432 windows, and 38,625 markers in 15
rules that stock blocks also break were not judged. The SRAM views are
typical only, so paths through the SRAMs, their power and the IR drop are
estimates. LVS traced metal and vias to the cells' pins, since the kit has no
LVS deck. Power activity comes from a zero-delay run, so glitch power is left
out.
