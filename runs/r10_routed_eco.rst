Run r10: ECO on the routed database
===================================

Run r09 left three misses on the routed database of run r08: one FF hold
path of -3.1 ps, one clock pin with 70 ps of slew at TT, and three data pins
just over the 320 ps slew limit at SS. This run adds the ``5_eco`` stage
on the routed database of run r08, at commits 708b90c and 0056ebe. It did
not complete, so finishing, the views and sign-off were not repeated.

The ECO stage
-------------

``flow/extract.tcl`` extracts ``5_route.spef`` in a session of its own,
because extraction drops the router's patches from the database in memory.
``flow/route_eco.tcl`` then reads ``5_route.odb`` with that SPEF at both
corners and makes these changes::

   u_array.u_seq.fetch_open_reg moves from clknet_3_2_0_clk_regs to clknet_leaf_37_clk_regs
   u_array.g_group[3].u_group.g_row[1].u_row.early_reg moves from clknet_3_4_0_clk_regs to clknet_leaf_78_clk_regs
   u_array.g_group[2].u_group.u_merge.write_valid[3]_reg moves from clknet_3_6_0_clk_regs to clknet_leaf_46_clk_regs
   u_array.g_group[4].u_group.u_merge.write_valid[3]_reg moves from clknet_3_7_0_clk_regs to clknet_leaf_49_clk_regs
   [INFO RSZ-0034] Found 9 slew violations.
   [INFO RSZ-0038] Inserted 16 buffers in 9 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 22 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 19 hold buffers.

The four registers had been left on trunk nets of the register tree, and
each now hangs on the nearest leaf buffer that its trunk net drives.
``repair_design`` ran with a 5% slew margin and hold repair with a 4 ps
margin at FF, with ``scan_en`` free so that every chain hop was timed too
(no hop was below 0.4 ps).

Detailed routing of the changed nets stopped in the first iteration, about
eight minutes in, in each of four attempts::

   [ERROR DRT-1231] Pin u_array.g_group\[1\].u_group.u_merge.g_lane\[3\].g_entry\[2\].x_q\[10\]_reg/SE does not have access point

==  ======================================================  =======  ============
#   Change before routing                                   Cells    Nets routed
==  ======================================================  =======  ============
1   nets of new, moved and resized cells                    80       142
2   as 1, and the nets of every cell within 2 um of them    80       1,664
3   as 2, with unchanged cells locked during legalisation   35       1,402
4   as 3, with two sites of padding round each new cell     35       1,363
==  ======================================================  =======  ============

The pin and the message were the same each time, with or without the
register moving and with no new cell beside it, so placement is not the
cause. The register's own cell is unchanged. The likely cause is that the
router computes the pin's access afresh, because its SE net is one of the
nets that ``repair_design`` buffered, while the old wires of the register's
other pins and of its neighbours stay in place. That has not been checked.
Two fixes are left to try: routing again every net of each cell that has a
pin on a changed net, or destroying every signal wire and routing the whole
block from the ECO's guides.

State after this run
--------------------

The ECO stage stays in the flow as ``make eco``. Finishing builds from
``5_route.odb`` again, so ``make final`` gives the database of runs r08 and
r09, and the misses of run r09 stand in ``signoff/pending``. Before its
repair, the ECO's timing on the extracted SPEF with ``scan_en`` free read
hold at FF as -3.1 ps on the same path as sign-off, and setup at SS as
+25.1 ps against sign-off's +36.7 ps. No scan hop was below zero, the worst
being +0.46 ps.
