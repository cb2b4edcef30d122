Run r07: global routing and the start of detailed routing
=========================================================

This run took ``4_cts`` of run r06 on through ``make route``. The global-route
stage first gives every tie-cell load its own tie cell, then routes on M2 to
M7 with the M7 bus stripes in place, repairs on the global-route parasitics at
both corners and routes the changed nets again.

Tie cells
---------

``4_cts`` still showed 29 max-slew misses, all on the two tie nets that
synthesis leaves for the whole block. The TIEHI net reaches every SRAM's write
mask, the job queue and both reset synchronisers::

   Net _119874_
    Total capacitance: 2028.84-2030.11
    Number of loads: 390
    _231216_/H output (TIEHIx1_ASAP7_75t_L) (3, 14)
    u_reset_sync.sync_stage1_reg/D   320.00 4645.83 -4325.83 (VIOLATED)

``repair_tie_fanout`` now runs before global routing and inserted 390 TIEHI
and 23 TIELO cells. The first attempt ran it after the parasitics had been
estimated, and the later ``repair_design`` stopped with EST-0104
(inconsistent parasitics state), so it now runs straight after the database
is read. No slew, capacitance or fanout miss was left at global route.

Congestion and timing
---------------------

Global routing found no overflow::

   M2              954432        471481           49.40%             0 /  0 /  0
   M3             1339258        536541           40.06%             0 /  0 /  0
   M4             1027195        214030           20.84%             0 /  0 /  0
   M7              439062           643            0.15%             0 /  0 /  0
   Total          5446660       1324106           24.31%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1011030 um

=============================  ============  ============  ============
Figure                         4_cts         5_1 routed    5_1 repaired
=============================  ============  ============  ============
Setup WNS at SS                +2.2 ps       -38.6 ps      +0.1 ps
Setup TNS at SS                0             -94 ps        0
Hold WNS at SS                 +17.9 ps      +16.2 ps      +21.1 ps
Hold WNS at FF                 +5.7 ps       -3.1 ps       +10.0 ps
Setup WNS at FF                +279.9 ps     +275.3 ps     +280.3 ps
clk mean latency SS / FF       458 / 259 ps  n/a           485 / 274 ps
ring_clk mean latency SS / FF  170 / 93 ps   n/a           179 / 97 ps
Buffers (all BUF cells)        28,706        n/a           29,006
HB delay cells                 866           866           866
=============================  ============  ============  ============

The repair took 3 buffers for two slew misses, 4 buffers and 2 Vt swaps for
setup, and 293 hold buffers. The stage took 25 minutes, of which 15 went to
``pin_access`` before global routing. Detailed routing computed the pin access
again in its own session, so that step buys only better global-route guides.

Detailed routing
----------------

Detailed routing started at once on the repaired guides. Pin access took
about 14 minutes and the first iteration 26 minutes on 8 threads, with
19.8 GB at its peak. Like most first passes it left many markers,
almost all on M2 and M3::

   [INFO DRT-0199]   Number of violations = 30866.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4
   EOL                  0      0   1759      0    317      0    110
   Metal Spacing      292      0    853      0   1818      0     71
   Short                0      2   3296     82    718     32    156
   eolKeepOut           0      0  10071      0   1190      0    556

Not finished
------------

Detailed routing was in its second iteration when this record was written.
Whether it converges, its final marker count, the final database, the GDS,
the timing views and sign-off on this layout are not recorded here.
