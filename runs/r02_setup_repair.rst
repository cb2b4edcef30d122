Run r02: placement with setup repair
====================================

This run took a later RTL (ROWS = 32) through the whole flow to detailed
placement, now with a bounded ``repair_timing`` after electrical repair, the
16 um east zone and the channel assertion in the floorplan script. It is the
first run that passed every floorplan and scan check.

Size and outline
----------------

============================  ===========================
Figure                        r02
============================  ===========================
Cells after synthesis         170,872
Flops                         22,574 (22,568 scan, 6 synchroniser stages, 4 reset synchroniser flops)
Clock gates                   638
Synthesized area              24,170 um2, of which 3,652 um2 macros
Core                          263.844 x 188.730 um (1.398:1)
Starting utilization          51.99%
Placed cells                  179,049
SLVT share                    18.0% (32,275 cells)
============================  ===========================

Timing at SS
------------

With ideal clocks, scan flops, clock gates, 5% derate and 35 ps uncertainty
the placed setup slack is -142.4 ps (TNS -89.8 ns, 1,841 endpoints). The PE
loop itself meets. What misses, by the RTL's register names:

==========================================================  =========  =========
Path                                                        Worst ps   Endpoints
==========================================================  =========  =========
group ``open_extend`` to ``diag_x`` of its rows              -142.3        75
``u_pe.e`` to ``diag_x`` in the same row                     -116.9        11
``column`` of row r-1 to ``diag_x`` of row r                 -105.1       118
group ``open`` to ``diag_x``                                 -103.1        33
group ``open_extend`` to merge ``x_q``                        -97.7       620
``column`` of row r-1 to ``merged_h`` of row r                -93.8       163
group ``extend`` to ``diag_x``                                -93.6        68
group ``open_extend`` to ``copy_h`` and ``u_pe.h``            -92.5       151
group ``extend`` to merge ``x_q``                             -65.5       256
``u_pe.h`` to ``diag_x`` in the same row                      -43.2        31
==========================================================  =========  =========

Most of the misses start at the row group's own copy of the scoring values,
which fans out to every PE and merge lane of the group. Those registers hold
still while the array works, but the timer cannot know that, and a multicycle
exception on them would need a proof. A copy for each row would cut the load.

Congestion
----------

Global routing on M2 to M7, with the M7 bus stripes in, found no overflow::

   M2             1195101        559690           46.83%             0 /  0 /  0
   M3             1662607        676131           40.67%             0 /  0 /  0
   M7              543949           714            0.13%             0 /  0 /  0
   Total          6770375       1547388           22.86%             0 /  0 /  0

Global routing took 12.5 minutes, so it stays out of CI (``make congestion``).

Run time
--------

Synthesis took 7.1 minutes, the grid 3.1 (two minutes of it in
``check_power_grid``), global placement 2.8 and repair with detailed
placement 7.0, about 22 minutes in all. At three times the planned cell count
that is over the CI budget, so CI now stops at the legalized placement and
the grid is traced only once.

Not checked
-----------

Hold was not repaired. Its worst slack was -279.7 ps with ideal clocks, on
the ring clock's 300 ps uncertainty, which the plan leaves to delay cells
after the clock tree. Shift timing could not be judged (39,251 endpoints
untimed behind clock gates whose SE is held at 1).
