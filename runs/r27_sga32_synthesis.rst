Run r27: the 32-row derivative synthesized
==========================================

Commit 048cc11 was synthesized at ``SGA_ROWS`` = 32 (level ``sga32``,
``designs/sga32.json``) and taken through the floorplan and the scan swap
with ``make size-report DESIGN=sga32`` and ``make
build/sga32/2_2_scan_swap.odb DESIGN=sga32``, so that the derivative's
outline and area work can be planned. The level has no outline yet, so the
floorplan stage sizes its core from this netlist at 52% and about 1.4:1.

Cells by unit, from the same synthesis with the hierarchy kept (clock gates
counted apart)::

   unit                 instances     cells       an instance   flops clock gates
   sga_config                   1       437               437     115           7
   sga_core                     1      2956              2956     794          49
   sga_graph_loader             1       324               324      78           1
   sga_job_queue                1       488               488     209           2
   sga_merge                    8     46785      5801 to 5907    8896         320
   sga_node_seq                 1     11540             11540    2582          58
   sga_reset_sync               2         8            4 to 4       4           0
   sga_result_unit              1      7068              7068    2516          49
   sga_row                     32    141807      4304 to 4565   11135         256
   sga_row_group                8       124          15 to 16       0          16
   total                             211555                     26329         758

The flat netlist that the flow uses has 176,265 standard cells and 25,692
flops, of which 25,686 become SDFH (the six synchroniser stages stay
DFFHQN). The hierarchy keeps registers that flat synthesis merges or drops,
so its total is higher.

.. list-table::
   :header-rows: 1

   * - Figure
     - sga32
     - sga (24 rows, same commit)
   * - Standard-cell area after the scan swap
     - 23,711.6 um2
     - 18,077.6 um2
   * - Macros
     - 10, 3,651.6 um2 (8 x 280.9 + 2 x 702.2)
     - 8, 3,089.9 um2
   * - Core at 52%, near 1.4:1, whole rows and sites
     - 271.080 x 194.130 um (52,624.8 um2, aspect 1.396)
     - locked at 235.332 x 168.480 um (53.39% at this netlist)
   * - Die, with the 2.16 um core margin
     - 275.400 x 198.450 um (54,653.1 um2)
     - 239.652 x 172.800 um (41,411.9 um2)
   * - Column-macro channels
     - 44.16 um between column macros, 31.74 um from the table macros
     - 49.75 and 34.54 um

``signoff run signoff/sga32.toml --only size`` fails::

   FAIL  size         1 of 2 items passed, 42 s
           fail cells: 1.6768e+05 cells (at most 1.59e+05), buffers and ties aside; 106000 planned
   figures: synth_cells=1.7626e+05

167,680 cells, buffers and ties aside, stand against the bar of 159,000
(one and a half times the 106,000 ceiling); release 1.0's RTL gave
170,394 at 32 rows. The rows are most of it: 32 rows of 4,304 to 4,565
cells and eight merge slices of about 5,850. The miss is listed in the
pending list for the derivative's own job, whose layout starts from this
outline.

What was not run: placement and everything after it at 32 rows, and the
derivative's timing.
