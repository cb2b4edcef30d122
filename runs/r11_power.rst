Run r11: standard-cell power at idle, quarter and full load
==========================================================

``make power DB=build/sga/6_final.odb`` ran on the routed database of run r08
at commit 708b90c. It simulates the bench's ``test=workload``,
``test=quarter`` and ``test=idle`` runs on the final netlist in Verilator
with zero delay, dumps the block's nets over each run's measurement window
(the ``window_start_ns`` and ``window_end_ns`` figures that the bench
prints), and reads each dump into OpenROAD at TT with parasitics extracted
from the routed wires and the functional constraints. Standard-cell power is
the total less the SRAMs. The run took 6 minutes, with the Verilator image
of an earlier run of the same netlist reused (building it takes 8 minutes).

Results
-------

::

   POWER load       window ns  internal switching   leakage     cells    macros        annotated
   POWER workload      2417.9    13.135     5.720     0.401    19.256    33.075  509043/510309   99.8%
   POWER quarter       2417.9     7.114     3.114     0.439    10.667    33.065  509043/510309   99.8%
   POWER idle          2116.8     4.741     1.427     0.480     6.648    33.055  509043/510309   99.8%
   FAIL ratio quarter: 55.4% of full load, at most 40%
   FAIL ratio idle: 34.5% of full load, at most 15%

Power groups of OpenSTA, in mW:

=============  ========  ========  ========
Group          Idle      Quarter   Full
=============  ========  ========  ========
Clock          4.32      4.65      6.76
Sequential     1.92      2.78      5.57
Combinational  0.41      3.25      6.93
=============  ========  ========  ========

Sign-off's own power run of ``test=workload`` (run r09) gives 85.14 mW with
65.08 mW in the SRAMs, so 20.06 mW in standard cells, 4% above this check's
19.26 mW.

Cause
-----

At idle the combinational logic is almost still, so the operand isolation
and the leaf clock gates work. What runs is the clock network itself. The
register tree takes ``clk`` from the root to the 566 leaf clock gates, the
406 free flops and the eight SRAMs, and every one of those buffers and clock
pins toggles in every cycle whatever the load. That is 4.32 mW in the tree
and most of the 1.92 mW in the sequential group (the gates' and free flops'
own clock-pin power), 94% of the idle figure. The quarter-load figure sits on
the same floor.

The ratios can't be met by the layout alone: even a tree with no wire would
keep the gates' clock pins. The fix is a level of gating above the leaf
gates, so that a whole row group, the merge slices and the result buffer
drop out of the tree when they have no work. That is an RTL change, and RTL
freeze waits for it.

What was not checked
--------------------

The simulation has no delays, so glitch power is left out, most of it at
full load, which makes the ratios look worse rather than better. The SRAM
figures come from typical-only views and are not the specification's 4 mW
each, which only sign-off's ``ir`` check applies.
