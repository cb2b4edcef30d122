Manihiki-SGA release 1.0
========================

``sga`` is the sequence-to-graph gap-fill aligner of the pangenome mapping
accelerator, a flat hard macro on ASAP7 with a 24-row systolic array and
eight SRAM macros, closed at 850 MHz at SS. Release 1.0 is commit
de344ab, whose files built every figure below; the commits
after it change only documents and run records. It carries the RTL of commit b37d28d, at which RTL freeze
was declared, and is made from the database of run r19, which ran
``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit de344ab.
The result of ``signoff run --release`` is described in the record of run
r19.

The sign-off command passes (SIGNOFF PASS in run r19, recorded in
``runs/signoff.csv``), but the block is not signed off. The project's own
power check fails on the quarter-load ratio, and the placed cell count is
the other listed miss (see Open items).

Contents
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Where
     - Contents
   * - RTL
     - ``rtl/``
     - the SystemVerilog of the block, one module a file, with the SRAMs,
       clock gates and synchronisers behind wrappers
   * - Reference model and testbench
     - ``model/``, ``tb/``
     - the bit-exact model, the self-checking testbench with its sustained,
       quarter-load and idle runs, and simulation models of the two SRAMs
   * - Constraints
     - ``constraints/``
     - the functional and scan shift modes and their shared part
   * - Flow
     - ``flow/``, ``Makefile``
     - synthesis, scan, floorplan, power grid, placement, clock tree,
       routing, the routed ECO, finishing and the hand-off views, one
       OpenROAD or Yosys script a stage
   * - Sign-off and own checks
     - ``signoff/``, ``scripts/``, ``tests/cases/``
     - the sign-off configuration, the pending list, and the four-state run,
       placed metrics, scan shift, power and view checks, each with its bad
       input
   * - Documents
     - ``doc/``, ``runs/``, ``README.md``
     - the specification, the interface, the integration notes, the design
       review, the table of runs and a record of each run that decided
       something

The views are built by ``make views`` into ``build/sga/`` and are not part
of the repository: ``sga.lef``, ``sga_SS.lib``, ``sga_FF.lib``, the four
stand-alone constraint files ``sga_func_SS.sdc``, ``sga_func_FF.sdc``,
``sga_shift_SS.sdc`` and ``sga_shift_FF.sdc``, and ``6_final.v``,
``6_final.spef`` and ``6_final.gds``. The integration notes describe them.

Main figures
------------

Figures that rest on the typical-only SRAM views are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Run
   * - Setup at SS, ``func``, 1.176 ns
     - slack at least 0
     - +16.4 ps (``shift`` +960.7 ps)
     - r19
   * - Hold at FF, both modes
     - slack at least 0
     - +1.2 ps
     - r19
   * - Throughput, back-to-back jobs
     - at least 0.99 bases per cycle
     - 1.000
     - r19
   * - Clock slew at TT
     - at most 60 ps
     - 49.0 ps
     - r19
   * - Port register skew of ``clk``
     - within 58.8 ps of the mean
     - 56.7 ps at SS (0 of 342 over), 51.9 ps at TT, 48.6 ps at FF
     - r19
   * - Data slew at SS
     - at most 320 ps
     - 310.7 ps
     - r19
   * - Static IR drop, ``VDD`` and ``VSS``
     - at most 2% per rail
     - 1.28% and 1.74% (estimate)
     - r19
   * - Standard-cell power at full, quarter and idle load, TT
     - reported
     - 21.62, 9.75 and 1.28 mW
     - r19
   * - Quarter-load standard-cell power
     - at most 40% of full load
     - 45.1%
     - r19
   * - Idle standard-cell power
     - at most 15% of full load
     - 5.9%
     - r19
   * - Power with the SRAMs at full load, TT
     - reported
     - 54.28 mW, SRAMs at their Liberty figure (estimate)
     - r19
   * - Power with the SRAMs at full load, TT, sign-off
     - reported
     - 86.30 mW, SRAMs at their Liberty figure plus 4 mW each (estimate)
     - r19
   * - Flops behind clock gates
     - at least 90%
     - 99.0%
     - r19
   * - SLVT cells
     - at most 32%
     - 0.28%
     - r19
   * - Die
     - at most 41,500 um2, near 1.4:1
     - 239.652 x 172.8 um, 41,411.9 um2
     - r19
   * - Cells as placed
     - about 53,000
     - 145,559
     - r19
   * - DRC, LVS, routing
     - clean
     - 0 judged DRC markers in 87 of 432 windows, LVS clean by tracing,
       0 router violations, no signal above M7
     - r19
   * - Scan shift through every chain
     - no mismatch
     - 9 chains, 19,234 flops, 0 mismatches
     - r19
   * - Mutants caught, all and control
     - at least 85% and 70%
     - 26 of 30 and 18 of 20
     - r19
   * - Line and branch coverage
     - at least 90%
     - 100% and 100%
     - r19

Open items
----------

Both items below are rows of ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Quarter-load standard-cell power
     - 45.1% of full load against at most 40% (run r19), after 55.4% in
       run r11 and 45.8% in run r14
     - At 24 rows a quarter load computes in a third of the array, while
       the periphery works at the full job rate. About 2.7 mW outside the
       row groups (the sequencer and the ungated clock trunk) burns alike
       at both loads, and the RTL cuts estimated from the breakdown reach
       42 to 44% at best (run r17).
   * - Cells as placed
     - 145,559 against about 53,000, 2.7 times (run r19)
     - Synthesis alone gives 129,648 cells at 24 rows, most of them in the
       rows and merge slices (see the specification's Cell count). The flow
       adds the clock tree, hold buffers and 874 delay cells of the ring
       domain.

Run r16 of the run r15 database had failed sign-off on the compute reset
synchroniser, 82.7 ps late at SS, which run r19 fixed by rebuilding from
the clock tree with the synchronisers' flops counted as registers.

Rebuilding
----------

The release rebuilds from a clean checkout with the installed tools listed
in the README::

   make signoff

This runs the flow from synthesis to the GDS and the views, then
``signoff run signoff/sga.toml``, then the project's own checks on the final
database and ``make view-check``, and fails if any of them fails. The flow's
OpenROAD sessions run on 8 threads and the own checks on 4. Synthesis to the
views takes about an hour and a half (1 hour 29 minutes in run r18), the
sign-off command about 45 minutes and the own checks about 25 minutes (run
r19). ``SIGNOFF_ARGS=--record`` also writes the sign-off
figures to ``runs/signoff.csv``.
