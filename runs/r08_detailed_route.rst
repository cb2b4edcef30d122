Run r08: detailed routing, fill and the final database
=====================================================

This run took ``5_1_global_route.odb`` of run r07, unchanged, through
``make route final views`` at commit 18cf4ee. The detailed-routing script
now writes the router's marker report every fourth iteration and records
``check_antennas``. Nothing else in the flow changed, so the global-route
figures of run r07 stand.

Detailed routing
----------------

The router converged in seven iterations on 8 threads. Pin access took
14 minutes and the iterations 54 minutes, with 20.4 GB at the peak::

   0th optimization iteration     30866
   1st optimization iteration      3458
   2nd optimization iteration      1914
   3rd optimization iteration        56
   4th guides tiles iteration         2
   5th guides tiles iteration         2
   6th stubborn tiles iteration       0

The final marker report (``5_route_drc.rpt``) is empty. The stage's own
``router markers 2`` line is wrong: it counts every marker category in the
database, and the report of iteration 4 (one M3 spacing to VSS and one M1
spacing between two signal nets) stays there as a category of its own.
Sign-off's ``routing`` check runs the router's checker afresh and is the
figure to trust. ``check_antennas`` found nothing, because the kit's
technology LEF has no antenna rules, so no antenna repair was run.

Signal wire on each layer, from the router's summary::

   M2 226.3 mm, M3 319.5 mm, M4 164.3 mm, M5 38.2 mm, M6 20.0 mm, M7 0.4 mm
   Total number of vias = 1469821.

M7 carries almost no signal, so the third of its tracks kept for the chip's
buses is free, and M5 and M6 stay lightly used.

Final database
--------------

``6_final`` adds fill, connects the supplies, writes the database, DEF,
netlist and SPEF, and times the block on the extracted SPEF::

   RESULT 6_final slow setup 36.1 ps (TNS 0.0 ps), hold 22.1 ps (TNS 0.0 ps)
   RESULT 6_final fast setup 304.3 ps (TNS 0.0 ps), hold -3.1 ps (TNS -3.4 ps)
   RESULT 6_final clk mean latency at slow 450.3 ps
   RESULT 6_final ring_clk mean latency at slow 164.8 ps
   RESULT standard cells 156014, 20461.6 um2 without fill and taps

=====================  =============  =============
Figure                 5_1 (r07)      6_final
=====================  =============  =============
Setup WNS at SS        +0.1 ps        +36.1 ps
Hold WNS at SS         +21.1 ps       +22.1 ps
Hold WNS at FF         +10.0 ps       -3.1 ps
clk latency SS / FF    485 / 274 ps   450 / 258 ps
=====================  =============  =============

Setup gained 36 ps from global-route estimates to extraction. Hold at FF
lost 13 ps and misses by 3.1 ps on two endpoints in the flow's own timing,
which extracts one SPEF for both corners. Sign-off's figure at FF is the one
that decides, and the next run records it.

The GDS was streamed from the DEF with the kit's cell layouts. The two SRAM
kinds have no layout, so they stay as empty cells in the GDS. The timing
views, one corner a session, report::

   RESULT view SS: setup 38.3 ps, hold 11.6 ps
   RESULT view FF: setup 309.6 ps, hold -6.7 ps

Budgeted paths
--------------

``make budget-paths`` on ``6_final.odb`` with its SPEF, worst of each group
at SS::

   PE loop (H, E to H, E)       slack  174.1 ps  g_group[5] g_row[3] u_pe.h[3] -> u_pe.h[7]
   row r-1 H to row r copies    slack  175.0 ps  g_group[0] g_row[3] u_pe.h[9] -> g_group[1] g_row[0] copy_h[0]
   row to row (copies to H)     slack  216.9 ps  g_group[5] g_row[3] copy_h[10] -> u_pe.h[10]
   input stage to PE            slack  213.7 ps  g_group[5] g_row[3] merge_x[11] -> u_pe.h[10]
   merge slice                  slack  169.6 ps  g_group[1] read_q[11] -> g_lane[0] x_q[7]

At placement with ideal clocks (run r05) the loop had 269 ps. The clock tree
costs the loop about 95 ps of skew and derate, and the loop still has 15%
of the period to spare. The worst row-to-row path now crosses from one row
group to the next.

``make metrics`` on ``6_final.odb``::

   gated_flops                  97.89%    >= 90.0%  18836 of 19242 flip-flops
   slvt_cells                   18.01%    <= 32.0%  28094 of 156014 standard cells
   utilization                  59.30%      report  cells, taps and macros over the core
   placed_cells_ratio            2.944      report  156014 placed standard cells against 53000

The clock tree, hold repair and tie cells raised utilization from 52.9% at
placement to 59.3%. The layout picture is ``runs/sga_routed.jpg``.
