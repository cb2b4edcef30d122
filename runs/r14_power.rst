Run r14: standard-cell power with row-group gating
==================================================

``make power`` ran on the routed database of run r12 (commit 12796ea), in the
same way as run r11: the bench's ``test=workload``, ``test=quarter`` and
``test=idle`` runs on the final netlist in Verilator with zero delay, each
run's dump over its measurement window read into OpenROAD at TT with
parasitics extracted from the routed wires. Standard-cell power is the total
less the SRAMs. The run took 21 minutes, with the Verilator image built
afresh and sign-off running beside it.

Results
-------

::

   POWER load       window ns  internal switching   leakage     cells    macros        annotated
   POWER workload      2417.9    13.594     5.638     0.407    19.639    32.664  536925/538159   99.8%
   POWER quarter       2417.9     6.165     2.384     0.454     9.002    18.039  536925/538159   99.8%
   POWER idle          2116.8     0.771     0.170     0.488     1.430     5.606  536925/538159   99.8%
   FAIL ratio quarter: 45.8% of full load, at most 40%
   PASS ratio idle: 7.3% of full load, at most 15%

Power groups of OpenSTA, in mW, against run r11:

=============  ===========  ===========  ===========  ===========  ===========  ===========
Group          Idle r11     Idle r14     Quarter r11  Quarter r14  Full r11     Full r14
=============  ===========  ===========  ===========  ===========  ===========  ===========
Clock          4.32         0.76         4.65         3.51         6.76         6.94
Sequential     1.92         0.25         2.78         2.51         5.57         5.55
Combinational  0.41         0.41         3.25         2.99         6.93         7.15
Standard cells 6.65         1.43         10.67        9.00         19.26        19.64
SRAMs          33.06        5.61         33.07        18.04        33.08        32.66
=============  ===========  ===========  ===========  ===========  ===========  ===========

At idle the row groups, the column stores and the entry banks stop, and a
third of what is left is leakage. The idle ratio is met.

Quarter load misses by 5.8 points. With 8-base queries only groups 0 and 1
compute, a third of the array, so if the rest of the block scaled with the
array the quarter figure would be near idle plus a third of the difference,
7.5 mW or 38%. It is 1.5 mW above that. The quarter run keeps the full job
rate, so the sequencer, graph loader, job queue and result path work as hard
as at full load, and groups 2 to 5 still open in 445 of the run's 2,652
cycles for the predecessor reads and results that pass down the chain (run
r12). This is the second attempt at the quarter target, after 55.4% in run
r11.

A second OpenROAD session on the same database and activity files summed
``report_power -instances`` by name (a probe, not part of the repository).
Synthesis keeps the hierarchy only in register, clock gate and clock buffer
names, so the combinational cells form one group of their own:

====================================  ===========  ===========
Cells, in mW                          Quarter      Full
====================================  ===========  ===========
Groups 0 and 1 (registers, gates,     3.11         2.98
its clock subtrees)
Groups 2 to 5, together               0.28         6.14
Periphery (sequencer, result path,    2.63         3.37
configuration, ports, root of the
tree)
Hold buffers                          0.31         0.70
Combinational cells, all              2.68         6.45
Total                                 9.00         19.64
====================================  ===========  ===========

The idle groups cost almost nothing. What sets the quarter figure is the
periphery at the full job rate (13.4% of full load by itself) and the two
computing groups (15.8%), so the next attempt has to cut the periphery's
clock and register power, above all the sequencer's (1.17 mW in its
registers and clock tree in both runs).

Sign-off's own power run of ``test=workload`` (run r13) gives 79.04 mW with
the SRAMs, against 52.30 mW here (19.64 mW in cells and 32.66 mW in SRAMs).
We did not compare the two breakdowns, so the cause of the difference is
open.

The simulation has no delays, so glitch power is left out, most of it at
full load. The SRAM figures come from typical-only views.
