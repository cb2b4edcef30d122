Run r01: first placement of the full RTL
========================================

The first complete RTL (ROWS = 32) went through synthesis, the floorplan,
the scan swap, the grid, global placement, stitching and detailed placement
with electrical repair only. It decided two things: the outline is far larger
than planned, and the floorplan's east zone was too narrow.

Size
----

Synthesis gave 166,048 cells, of which 22,577 are flops, 638 clock gates
and 7,449 buffers. That is three times the planned 53,000 cells, and
the flops alone are more than twice the planned share. The row groups hold
16,823 flops (about 525 for each row), the result unit 2,444 and the
sequencer about 1,900.

::

   Chip area for module '\sga': 23523.002640
     of which used for sequential elements: 6584.969520 (27.99%)

With the scan swap counted, the core came out at 260.6 x 186.3 um from 52%
starting utilization.

East channel
------------

The floorplan check failed on the channel between column macro 7 and the
east core edge::

   FAIL channels: u_array.g_group\[7\].u_group.u_col_ram.u_macro to the core edge 12.05 um

The east zone was set to 12 um. It is now 16 um, and the floorplan script
stops when any macro channel is 14 um or less.

Timing
------

After global placement and ``repair_design``, setup at SS missed by far more
than the 59 ps allowed. The PE loop itself (``u_pe.h`` to ``u_pe.h``) had
+152 ps. The misses are elsewhere:

========================================================  =========  =========
Path (row-group register names)                           Worst ps   Endpoints
========================================================  =========  =========
``u_pe.h`` to ``diag_x`` in the same row                   -381.3        77
group ``open_extend`` to ``copy_h``                         -348.5       251
group ``open_extend`` to ``u_pe.h``                         -342.0       263
group ``extend`` to ``diag_x``                              -316.4        99
``column`` of row r-1 to ``diag_x`` of row r                -312.2        44
group ``extend`` to merge ``x_q``                           -301.3       457
``column`` of row r-1 to ``merged_h`` of row r              -275.2       131
merge ``skew_3`` to merge ``x_q``                           -213.2        44
sequencer ``column_q`` to ``merged_h``                      -144.8        11
sequencer ``current`` to ``g_pending`` entries              -120.1         7
========================================================  =========  =========

The worst path is 45 cells deep with little wire, so it is the logic and
not the placement. A trial ``repair_timing`` on this database took the worst
slack from -381 to -222 ps (TNS -586 to -367 ns) in five minutes, with 1,659
cells moved to SLVT. The placement stage now runs a bounded
``repair_timing``.

========================  ==========  ===========
Figure                    r01         r01 + repair
========================  ==========  ===========
Setup WNS (ps)            -381.3      -222.2
Setup TNS (ns)            -586.2      -367.5
Violating endpoints       3,352       3,112
========================  ==========  ===========

Not checked
-----------

Hold was not repaired (ideal clocks, no tree). Congestion was not measured.
In shift mode OpenSTA passes no clock through a clock gate whose SE is held
at 1, so 39,256 endpoints showed as unconstrained there and shift timing was
not judged.
