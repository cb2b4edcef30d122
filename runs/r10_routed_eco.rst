Run r10: ECO on the routed database, and the second full sign-off run
====================================================================

Run r09 left three misses on the routed database of run r08: one FF hold
path of -3.1 ps, one clock pin with 70 ps of slew at TT, and three data pins
just over the 320 ps slew limit at SS. This run adds the ``5_eco`` stage
between detailed routing and finishing, at commit COMMIT, and repeats
finishing, the views and the full sign-off run.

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

Two attempts stopped in detailed routing with::

   [ERROR DRT-1231] Pin u_array.g_group\[1\].u_group.u_merge.g_lane\[3\].g_entry\[2\].x_q\[10\]_reg/SE does not have access point

The legaliser had moved this register aside for a new buffer, and at its
new place the router found no access point for its SE pin. Routing the
neighbours' nets again did not help. Only new and resized cells are now
legalised, with the rest locked, and the nets of every changed cell and of
the cells within 2 um of it on the same or a neighbouring row (1,402 nets)
are routed again.

RESULTS_SECTION
