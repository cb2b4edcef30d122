Run r12: a clock gate per row group, and the layout rebuilt on it
=================================================================

Run r11 found that 94% of the standard-cell power at idle was the clock
network to the 566 leaf clock gates and 406 free flops, which toggled at
every load. This run adds a level of gating above the leaf gates and takes
the block from synthesis to GDS again, with the flow fixes for the misses of
run r09. RTL of commit b37d28d, flow of commit b37d28d.

RTL change
----------

Each row group gets a gate of its own above the gates of its four rows and
merge slice. It opens on the flags that enter the group and on the flags
that its rows and lanes hold, so an idle group's whole subtree stops. Two
more changes make the group gate close in practice:

* The array's copies of the working set loaded in every cycle in which the
  array was empty, so ``cfg_load`` held every leaf copy gate open at idle. A
  stale flag in the compute domain now marks the copies after each change of
  the working set, and they load once.
* A node's early flag walked down all 24 rows whatever the job's length. The
  last row of each group now passes it on only with a column that goes on.

The result entries, result tags, sequencer jobs and read-queue entries each
get a bank gate above their entry gates. We counted the cycles in which each
group gate is open with a probe bound into the bench (Verilator, seed 1,
whole run including reset):

=========  =======  ===================  ===================
Run        Cycles   Groups 0 and 1       Groups 2 to 5
=========  =======  ===================  ===================
workload   2,652    2,128                2,128 to 2,130
quarter    2,652    2,128 and 2,130      445
idle       2,313    57                   57
=========  =======  ===================  ===================

Before the change every group gate would have been open in every cycle,
since ``cfg_load`` was high whenever the array was empty.

Masking the early flag in every row made ABC map the design into 151,721
cells (21,647 um2) against 131,411 (19,350 um2) with the mask at the group's
last row only, from netlists that differed by 300 gates before mapping. We
kept the mask at the group boundary, which gives the same counts as above.

The first clock tree of the gated design hung five column stores on trunk
buffers 120 to 190 um away, since few ungated leaves were left near them, and
the SRAM inputs then needed up to 290 ps of hold. A column store reads and
writes only on flags that open its group's gate, and holds its output
between reads, so it now runs on the group's clock, and the clock tree stage
hangs each SRAM on a leaf of its own port or gate. The same tree missed setup
by 235 ps from ``array_busy`` through ``cfg_load`` into the group gates,
which sit near the root (241 ps of latency against about 600 ps at the
flops), so the group gate now opens on the stale flag itself, which covers
the load flag.

Bench, coverage (100% of lines and branches) and mutants (26 of 30 and 18 of
20) pass on this RTL. The new survivors are argued in the specification.

Layout
------

``make final`` built the block from synthesis on 8 threads. The gated
design maps to fewer cells than before, since the early flags and copies
now stay still:

===============================  ================  ================
Figure                           Run r08           This run
===============================  ================  ================
Cells after synthesis            131,247           129,656
Core (um)                        236.6 x 169.0     235.3 x 168.5
Cells after placement repair     132,397           136,299
Hold buffers after the tree      12,263 (r06)      17,690
Standard cells, final            156,014           170,657
SS setup, final (extracted)      +36.1 ps          +18.5 ps
FF hold, final (extracted)       -3.1 ps           +7.3 ps
Detailed routing                 7 iterations,     7 iterations,
                                 70 min            39 min, 21.0 GB
===============================  ================  ================

The hold margin went from 10 to 20 ps (routing had moved the worst FF
endpoint by 13 ps in run r08), so the tree's hold repair fixed 20,861
endpoints with 17,690 buffers and took 13 minutes. Global routing's repair
ran with a 15% slew and 10% capacitance margin and added 60 buffers on 31
nets. No register was left on a trunk net of the tree this time, so the new
move in the clock tree stage changed nothing. Global routing had no
overflow, and detailed routing ended with no violation and no antenna
violation. The stage's "router markers 6" line counts a report from an
intermediate iteration, as in run r08.

Setup ECO
---------

On the extracted routed database the worst SS setup slack was -9.2 ps
(TNS -18.6 ps), on the paths from the working set into the merge lanes' and
rows' ``open_extend`` copies::

   643.7  clock network delay (propagated)   u_config.u_compute.working[11]_reg/CLK
   468.0  clock network delay (propagated)   ...g_lane[1].open_extend[3]_reg/CLK
   -9.2   slack (VIOLATED)

The launch register runs on the ungated tree and the copies behind their
group gate, 175 ps earlier. The new ``5_vt_eco`` stage swaps cells on failing
paths one VT step faster, and on failing hold paths one step slower, which
leaves the routed wires as they are, because the kit's LVT, RVT and SLVT
cells share outline and pins::

   swap _120732_ XOR2x2_ASAP7_75t_R -> XOR2x2_ASAP7_75t_L (setup -9.2 ps)
   swap _120732_ XOR2x2_ASAP7_75t_L -> XOR2x2_ASAP7_75t_SL (setup -5.6 ps)
   swap _118679_ NOR2x1_ASAP7_75t_R -> NOR2x1_ASAP7_75t_L (setup -3.7 ps)
   swap _118701_ OA21x2_ASAP7_75t_R -> OA21x2_ASAP7_75t_L (setup 13.4 ps)

The finishing stage's own extraction then gives +18.5 ps at SS and +7.3 ps
of hold at FF. The ECO session's closing ``worst_slack`` figures after the
swaps (-945.5 ps at SS) disagree with its own ``report_checks``, which lists
no violated path, and with the fresh timing of the finishing stage. We did
not find the cause and take the finishing stage's figures.

RTL freeze
----------

RTL freeze is declared at commit b37d28d, the RTL that this run, the sign-off
runs r13 and r13b and the power run r14 built and judged. From here an RTL
change needs a reason from a report, a review or a failing test.

What was not checked
--------------------

The early-flag mask in every row and the first gated tree (with the column
stores on ungated leaves and ``cfg_load`` into the group gates) were taken
only as far as synthesis and the clock tree, so their figures above come
from those stages alone. The bench probe that counted gate cycles is not
part of the repository.
