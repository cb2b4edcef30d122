Run r06: clock tree and repair at both corners
==============================================

This run took the placed database at ROWS = 24 (``3_place``: 131,247
instances after synthesis, setup +3.5 ps with ideal clocks) through the new
clock-tree stages with ``make cts``. The tree is built in ``4_1_clock_tree``,
the ring domain's hold is mended with delay cells in ``4_2_ring_hold``, and
setup at SS and hold at FF are repaired in ``4_cts``. From this stage on both
corners are loaded in every session, and the constraints are read again once
the tree exists, so the port delays count from the registers' mean clock
arrival.

The tree
--------

The SRAM clock pins were taken off the net before the tree, and each SRAM then
got a copy of the ungated leaf buffer nearest its clock pins. A first try on a
small test design placed the copy beside the leaf, and the SRAM's 25 fF a pin
at the end of the wire gave 216 ps of slew and 95 ps of wire delay at FF. The
copy now stands at the SRAM's pins and only its input wire is long (20 to
54 um here). The SRAMs still come out late::

   383.2         network latency u_array.g_group[0].u_group.u_merge.g_lane[0].end_q[3][3]_reg/CLK
           543.1 network latency u_array.g_group[0].u_group.u_col_ram.u_macro/rclk

===============================  ==============  ==============
Clock figure after ``4_cts``     SS              FF
===============================  ==============  ==============
clk mean register latency        458.1 ps        258.5 ps
clk latency range                383 to 543 ps   216 to 304 ps
clk skew, SRAM pins included     159.9 ps        87.5 ps
ring_clk mean register latency   169.9 ps        93.0 ps
ring_clk latency range           153 to 191 ps   84 to 108 ps
ring_clk skew                    38.1 ps         23.9 ps
===============================  ==============  ==============

The clock gates sit about 160 ps up the tree from the flops they feed, so an
enable that arrives late loses that much. The worst setup paths after the tree
all ran from ``result_ready`` through seven gates into the result buffer's
entry gates::

   result_ready (in) ... u_result_unit.g_entry[7].u_gate.u_icg/ENA   -132.2 ps
   u_result_unit.count[4]_reg/D                                      -54.6 ps

Setup repair at SS closed them with 32 Vt swaps, two upsizes and three
buffers.

Ring hold
---------

The ring clock's 300 ps of uncertainty left 162 endpoints short by up to
314 ps at FF. With only the compute clock's hold set aside in that session,
``repair_timing -hold`` used 866 HB delay cells and one plain buffer, and the
ring domain ended at +10.4 ps at FF (+315 ps at SS), well inside the 2,000
cell budget.

Hold repair that stopped early, and an unbuffered scan enable
-------------------------------------------------------------

The first ``4_cts`` left hold at -63.7 ps at FF (TNS -14.4 ns) and warned::

   [INFO RSZ-0046] Found 11363 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 12263 hold buffers.

The resizer counts a pass for every endpoint that it repairs, so with the
default limit of 10,000 passes it stopped after its first round over the
11,363 endpoints. The worst were SRAM write inputs, which need the SRAM's
50 ps hold time plus the late SRAM clock, while their setup slack was 945 ps.
The hold repair now has a limit of a million passes.

The same report showed a max-slew miss of 190 ns on every SDFH's ``SE``.
The scan enable hung on its port with 19,798 loads, since ``repair_design``
leaves alone a net that case analysis holds constant. The case analysis on
``scan_en`` is lifted for one ``repair_design`` in ``4_cts``, which inserted
1,881 buffers in the enable's tree.

=============================  ============  ============  ============
Figure                         4_1 tree      4_cts first   4_cts
=============================  ============  ============  ============
Setup WNS at SS                -132.2 ps     +2.1 ps       +2.2 ps
Setup TNS at SS                -2.92 ns      0             0
Hold WNS at SS                 -330.5 ps     -61.4 ps      +17.9 ps
Hold WNS at FF                 -317.0 ps     -63.7 ps      +5.7 ps
Hold TNS at FF                 -101.5 ns     -14.4 ns      0
Setup WNS at FF                +232.2 ps     +279.9 ps     +279.9 ps
Hold buffers (compute)         none          12,263        16,048
HB delay cells (ring)          none          866           866
Design area                    n/a           22,957 um2    23,675 um2
Utilization                    n/a           57%           59%
=============================  ============  ============  ============

Each ``4_cts`` took 20 to 21 minutes, most of it in hold repair.

Left open
---------

Two tie nets remained over the slew limit after ``4_cts``. Synthesis keeps a
single TIEHI for the block, and its net reaches every SRAM's write mask, the
job queue and both reset synchronisers (390 loads, 2 pF, 4.6 ns of slew).
The global-route stage now gives every load its own tie cell first. The
SRAMs' clocks arrive up to 85 ps after the registers' mean, which costs hold
buffers on every SRAM input. Shift-mode timing was not judged in the flow.
