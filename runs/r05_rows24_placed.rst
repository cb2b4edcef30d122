Run r05: 24 rows through placement
==================================

This run decided the array length. Trial synthesis (run r04) gave 170,394
cells at 32 rows, over three times the planned 53,000 and close to the size
bar of 1.5 times the locked 106,000 cells, buffers and ties aside. Each row
costs about 5,000 cells with its share of the merge slice, so the length is
the only knob that moves the count by a large step. We set ``ROWS`` to 24,
the length of the allowed range nearest the planned count, and took the
block through ``make place`` at commit c5250d6.

ABC's ``dch`` followed by ``map`` crashed on the 24-row netlist (run r04). We
reproduced it outside Yosys on the saved BLIF, where ``map -B 0.9`` after
``dch`` ended in a segmentation fault, while ``&get -n; &dch; &put`` before
the same ``map`` finished in two minutes with the same depth. The ABC script
now computes its choices with ``&dch``.

Size and placement
------------------

==============================  =========================  ==============
Figure                          32 rows (r03, r04)         24 rows (r05)
==============================  =========================  ==============
Cells after synthesis           170,394                    131,247
Buffers and ties                not recorded               6,381
Flops                           25,066                     19,242
Clock gates                     726                        566
Synthesized area (um2)          24,734                     19,329
Core (um)                       279.3 x 199.5 (r03)        236.6 x 169.0
Placed standard cells           200,990 (r03, with taps)   132,397
==============================  =========================  ==============

The project's own metrics on ``3_place.odb``::

   gated_flops                  97.89%    >= 90.0%  18836 of 19242 flip-flops
   slvt_cells                   20.88%    <= 32.0%  27638 of 132397 standard cells
   utilization                  52.94%      report  cells, taps and macros over the core
   placed_cells_ratio            2.498      report  132397 placed standard cells against the planned 53000

The nine chains hold 2,395 or 2,396 flops each on ``clk`` and 68 on
``ring_clk``.

Timing at SS
------------

Ideal clocks, scan flops, clock gates, 5% derate and 35 ps uncertainty::

   RESULT 3_3_detail_place setup WNS -90.5 ps, TNS -134.9 ps
   RESULT 3_place setup WNS 3.5 ps, TNS 0.0 ps
   RESULT cells 138036: LVT 22586, RVT 87812, SLVT 27638 (20.0%)

Setup is met at placement, inside the -59 ps allowed.

The paths that the plan budgets, from ``3_place.odb`` with placement
parasitics (worst of each group)::

   PE loop (H, E to H, E)           slack 269.2 ps  g_group[0].g_row[1] u_pe.h[5] -> u_pe.h[6]
   row r-1 H to row r copies        slack 262.9 ps  g_group[0].g_row[1] u_pe.h[5] -> g_row[2] copy_h[6]
   row to row (copies to H)         slack 265.2 ps  g_group[0].g_row[1] copy_h[2] -> u_pe.h[10]
   input stage to PE                slack 271.7 ps  g_group[5].g_row[3] merge_x[11] -> u_pe.h[8]
   merge slice                      slack 226.2 ps  g_group[1] read_q[11] -> g_lane[0] x_q[7]
   sequencer                        slack 331.3 ps  u_seq.age[2][2] -> g_pending[1].entry[6]

The worst path of the block runs from the compute side's working set to a
row's virtual left column (``boundary_x``), across the array. Both ends hold
still while a job is in the array, but the path is timed as a plain
one-cycle path, without an exception.

The floorplan check passed on ``3_3_detail_place.odb``: channels of 50.18 um
between column macros, 34.76 um from the table macros and 16.05 um to the
east edge, no cell inside a keep-out, 384 signal pins on their edges, and
63 M7 bus stripes holding 1,260 of 3,765 tracks.

What stays open
---------------

The placed count is 2.5 times the planned 53,000. At 24 rows the block still
fits the size bar (about 124,900 cells without buffers and ties, against
159,000), but the plan's per-row estimate was low. The PE and its input
stage compare every pair of candidates to keep one comparison inside the
one-cycle loop, each row carries its own end registers, scoring copy, result
tracker and result register, and each merge lane its entries. We list the
count against 53,000 as an open item with this cause.

With 24 rows an 8-base query uses a third of the array rather than a
quarter, so the quarter-load power ratio has less room than at 32 rows. It
has not been measured yet. Hold was not repaired, and no global route was run
at 24 rows.
