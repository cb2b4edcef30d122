Run r09: the first full sign-off run
====================================

``signoff run signoff/sga.toml`` ran once in full on the final database of
run r08, with the sign-off configuration of commit 18cf4ee (crossings and the
unused port bits listed). Both modes, ``func`` and ``shift``, were timed at
SS, TT and FF on sign-off's own extraction. The run took 75 minutes.

Verdict::

   SIGNOFF FAIL sga (not signed off): 25 passed; failed: slack, clocks,
   electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every functional, logic and layout check passed: design, bench, coverage,
mutants, gatesim (all twelve runs on the synthesised and the final netlist,
from three random starts and from all ones), size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners,
parasitics, sdc, constrained, exceptions and goals.

What failed
-----------

Hold at FF, in both modes, on one endpoint::

   fail hold/func/FF: -0.003109 ns (at least 0),
     u_array.g_group[5].u_group.g_row[3].u_row.act_reg/QN to
     u_array.g_group[5].u_group.g_row[3].u_row.cand_act_reg/D; 1 of 39636 endpoints miss

The launch register sits on a leaf 56 ps earlier than the capture register's
gated branch. The flow's own timing of ``6_final`` showed the same -3.1 ps,
so the flow and sign-off agree on this path.

Clock slew at TT, one register::

   fail slew/func/TT: 70.106 ps (at most 60),
     u_array.g_group[3].u_group.g_row[1].u_row.early_reg/CLK; 1 of 19242 pins over

The tree builder left this register, and three others, on trunk nets of the
register tree (``clknet_3_*_0_clk_regs``), which run across the core between
leaf buffers. The register at the far end of such a wire sees the trunk's
slew.

Data slew at SS, three pins::

   fail slew/func/SS: 3 pins over; worst
     u_array.g_group[4].u_group.g_row[2].u_row.boundary_h[4]_reg/D 0.3417 ns (at most 0.32)

These are long nets into a row's boundary registers. The flow's final report
listed the same three pins, and no stage after global routing repaired slew
on extracted parasitics.

``record`` failed because ``runs/signoff.csv`` did not exist yet. It is
written by a run with ``--record``.

Figures
-------

=========================  ==================================================
Figure                     r09
=========================  ==================================================
Setup, SS / TT / FF        +36.7 / +207.8 / +303.7 ps (``result_ready`` to
                           the result counter)
Hold, SS / TT / FF         +22.1 / +8.6 / -3.1 ps, same in both modes
Port skew at SS (``clk``)  21.1 ps against 58.8 ps allowed
Clock latency at SS        450 ps, skew 89.6 ps
Power, ``test=workload``   85.1 mW at TT, 65.1 mW of it in the SRAMs
Standard-cell power        20.1 mW (internal, switching and leakage less the
                           SRAMs)
IR drop                    VDD 1.27%, VSS 1.81% (at most 2%)
DRC                        0 judged markers (37,843 in rules that stock
                           blocks break too), 90 of 450 windows
Router markers             0 (sign-off's own check)
=========================  ==================================================

The worst drop on both rails lies at a column store on the north side,
``g_group[4]``'s at (189.3, 154.1) um for VSS, with each SRAM counted at
4 mW. The SRAMs have only typical timing and power views, so their paths and
the power and drop figures are estimates.

Fix
---

An ECO stage (``5_eco``) now runs on the routed database before finishing.
It reads the SPEF that a separate session extracts (extraction would drop
the router's patches from a database that is then saved), moves the four
registers from the trunk nets to their nearest leaf buffer, runs
``repair_design`` and hold repair with scan_en free and a 4 ps margin, and
routes the changed nets again. Run r10 records it.
