Run r03: setup met at placement
===============================

This run took a later RTL (ROWS = 32) through ``make ci-flow`` and then
``make place``. The placement stages are now split: CI stops at the legalized
placement after electrical repair (``3_3_detail_place``), and the setup
repair comes after it (``3_place``).

Size and outline
----------------

============================  ===========================
Figure                        r03
============================  ===========================
Cells after synthesis         192,048
Flops                         24,264 (24,254 scan, 6 synchroniser stages, 4 reset synchroniser flops)
Clock gates                   670
Synthesized area              27,137 um2, of which 3,652 um2 macros
Core                          279.342 x 199.530 um (1.400:1)
Starting utilization          52.0%
Chains                        8 of 3,023 or 3,024 flops on clk, 1 of 68 on ring_clk
Placed cells and taps         200,990
SLVT share                    18.1% (36,366 cells)
============================  ===========================

Timing at SS
------------

Ideal clocks, scan flops, clock gates, 5% derate and 35 ps uncertainty:

=================================  ==========  ==========
Figure                             3_3         3_place
=================================  ==========  ==========
Setup WNS (ps)                     -84.1       +5.9
Setup TNS (ns)                     -1.28       0
Cells changed by setup repair      n/a         12 resized, 2 buffers
=================================  ==========  ==========

The paths left within 60 ps all start in the compute side of the
configuration or in the reset synchroniser::

   u_config.u_compute.working[]  ->  group minus_open_extend[]    +5.9 ps
   u_config.u_compute.working[]  ->  group g_boundary[].x_q[]     +9.3 ps
   u_config.u_compute.working[]  ->  group g_boundary[].h_q[]    +11.2 ps
   u_reset_sync.sync_stage2      ->  merge write_valid[]          +36.0 ps
   u_reset_sync.sync_stage2      ->  merge lane_valid[]           +40.8 ps
   u_reset_sync.sync_stage2      ->  g_tag[].u_gate ENA           +43.3 ps

The working set sits in the west zone and reaches every row group, across
the whole array, in one cycle. The array paths have room: the PE loop +420 ps,
row 0 to row 1 +366 ps, the last row of one group to the first of the next
+316 ps, merge unit to rows +422 ps and the sequencer +307 ps.

Congestion
----------

Global routing on M2 to M7 with the M7 bus stripes found no overflow. With
its parasitics the setup slack is -12.4 ps (TNS -24 ps), still inside the
-59 ps allowed at this stage::

   M2             1351226        698489           51.69%             0 /  0 /  0
   M3             1872553        843404           45.04%             0 /  0 /  0
   M4             1438999        368887           25.63%             0 /  0 /  0
   M7              608151          2182            0.36%             0 /  0 /  0
   Total          7618029       2121823           27.85%             0 /  0 /  0

Checks
------

``make ci-flow`` passed in 18 min 39 s: check_setup clean in every stage, no
unmatched constraint, the grid whole, and the floorplan check passed on the
legalized placement. It rejected the crowded channel of
``tests/cases/crowded_channel.tcl``::

   FAIL channels: u_array.g_group\[0\].u_group.u_col_ram.u_macro to u_array.g_group\[2\].u_group.u_col_ram.u_macro 4.00 um

Not checked
-----------

Hold is not repaired yet: -294 ps with ideal clocks on the ring domain's
300 ps uncertainty, and about -10 ps on a few chain hops in the merge unit.
Shift timing was not judged, because 42,560 endpoints sit behind clock gates
whose SE is held at 1 in that mode. CI took longer than its 15 minute budget
at this cell count.
