Manihiki-SGA release notes
==========================

``sga`` is the sequence-to-graph gap-fill aligner of the pangenome mapping
accelerator, a flat hard macro on ASAP7 with a 24-row systolic array and
eight SRAM macros, closed at 850 MHz at SS; from release 1.2 the row count
is the define ``SGA_ROWS``, and the 32-row derivative ``sga32`` shares the
sources. Each release is named by the
commit whose files built its figures. The repository holds no tags.

Release 1.2
-----------

Release 1.2 is commit aa0144a. A clean checkout of the project, with an
empty build folder, built it from synthesis (run r28), and ``make signoff
SIGNOFF_ARGS=--record`` then signed it off in the same checkout with no
stage rerun (run r29), where the lock is judged. ``signoff run signoff/sga.toml
--release`` ran on the same database. The commits after aa0144a change only
documents, run records and the floorplan picture.

The sign-off command ends SIGNOFF PASS in run r29, with 29 checks passed and
the lock judged. The block is not signed off, because the project's own
power check fails: standard-cell power at quarter load is 41.6% of full
load against at most 40%. ``signoff run signoff/sga.toml --release`` on the same database, after the record was committed (537557f), ends SIGNOFF PASS with 30 checks passed and the record 21 of 21.

The build took four ``make`` invocations in that checkout. Sign-off's timing
checks on the first layout of the new RTL (run r26) found port skew at SS
over its limit, so the routed clock ECO learned to move late gated port
branches (commit c13415b), and that change made one scan hop miss hold at FF
by 0.2 ps, which the threshold-voltage ECO now mends by slowing the hop's
launching flop (commits d48191b and e22a096). Each fix was pulled into the
checkout before its stage ran, and the stages before the clock ECO ran once.

Changes
~~~~~~~

Release 1.2 reopens the RTL with one finding as its reason: release 1.1 put
a node's last column at slot ``node mod 128``, so a window that joined two
nodes more than 127 apart returned error 5, while the requirements ask the
column stores to hold the last column of up to 128 live nodes.

* The node-table word carries the node's own column slot and names each
  predecessor by its slot, which the graph builder assigns over the window
  by lifetime. The decode resolves a slot to its newest holder in the job
  from a 15-entry history and a 128-bit written set, and the rows below row
  0 no longer carry the write slot. The length field is 12 bits and error 5
  is no longer raised (interface, Graph window).
* The row count is the define ``SGA_ROWS``, set in ``design.json`` (24) and
  ``designs/sga32.json`` (32), with ``signoff/sga32.toml`` for the
  derivative. The bench takes its row count from the same define.
* The bench covers branches of up to 254 nodes, 128 live nodes, jobs that
  start inside a bubble, resets with slots taken and partial loads, at both
  row counts, and the old mutant survivors have runs or written reasons.
* The routed clock ECO judges clock slew at TT against 60 ps with the kit's
  TT Liberty, and moves a late gated port branch's gate up its delay chain.
  The threshold-voltage ECO may slow a launching flop for hold.
* The routed SPEF reruns on content, the router counts are in one script,
  stage 4_1 writes its own chain list, and the GDS has no timestamps.

Figures
~~~~~~~

Figures that rest on the typical-only SRAM views are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.1, runs r23 and r24
     - Release 1.2, runs r28 and r29
   * - Setup at SS, ``func``, 1.176 ns
     - slack at least 0
     - +23.6 ps (``shift`` +930.0 ps)
     - +28.0 ps (``shift`` +990.3 ps)
   * - Hold at FF, both modes
     - slack at least 0
     - +2.9 ps
     - +6.4 ps
   * - Clock slew at TT
     - at most 60 ps
     - 47.3 ps
     - 46.7 ps, 0 of 19,848 pins over
   * - Port register skew of ``clk`` at SS
     - within 58.8 ps of the mean
     - 49.5 ps
     - 54.3 ps (0 of 342 over), 39.5 ps at TT, 30.1 ps at FF
   * - Data slew at SS
     - at most 320 ps
     - 317.3 ps
     - 318.6 ps
   * - Static IR drop, ``VDD`` and ``VSS``
     - at most 2% per rail
     - 1.28% and 1.74% (estimate)
     - 1.27% and 1.74% (estimate)
   * - Standard-cell power at full, quarter and idle load, TT
     - reported
     - 20.66, 8.49 and 1.10 mW
     - 20.66, 8.59 and 1.12 mW
   * - Quarter-load standard-cell power
     - at most 40% of full load
     - 41.1%
     - 41.6%
   * - Idle standard-cell power
     - at most 15% of full load
     - 5.3%
     - 5.4%
   * - Power at full load, sign-off (SRAMs plus 4 mW each)
     - reported
     - 85.34 mW
     - 85.34 mW
   * - Flops behind clock gates
     - at least 90%
     - 99.0%
     - 99.0%
   * - SLVT cells
     - at most 32%
     - 0.22%
     - 0.15%
   * - Die, and starting utilization in it
     - at most 41,500 um2; 52%
     - 41,411.9 um2; 52.8%
     - 41,411.9 um2; 53.39%
   * - Cells synthesized, as placed (hold cells)
     - about 53,000 as placed
     - 131,948; 146,877 (7,267)
     - 133,284; 149,538 (8,453)
   * - DRC, LVS, routing
     - clean
     - clean
     - 0 judged DRC markers, LVS clean, 0 router violations, no signal above M7
   * - Scan shift through every chain
     - no mismatch
     - 9 chains, 19,433 flops
     - 9 chains, 19,838 flops, 0 mismatches
   * - Mutants caught, all and control
     - at least 85% and 70%
     - 24 of 30 and 19 of 20
     - 27 of 30 and 19 of 20, at 24 and at 32 rows
   * - Line and branch coverage
     - at least 90%
     - 100% and 100%
     - 100% and 100%, at 24 and at 32 rows
   * - Predecessor distance
     - any, up to 128 live nodes
     - at most 127 nodes
     - any, with at most 128 nodes of the window live at once

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Quarter-load standard-cell power
     - 41.6% of full load against at most 40%, after 55.4%, 45.8%, 45.1%
       and 41.1% in runs r11, r14, r17 and r21
     - At 24 rows an 8-base query keeps a third of the array busy. Groups 0
       and 1 alone are 34.4% of full load, and the sequencer, the clock trunk
       and the result path take about 1.7 mW at the full job rate (the
       specification's Power section).
   * - Starting utilization
     - 53.39% of the locked outline against 52% with one point either way
     - The column-slot lookup adds about 250 um2, and the outline and die
       goal stay as release 1.1 locked them.
   * - Cells as placed
     - 149,538 against about 53,000
     - The rows and merge slices hold most of the 133,284 synthesized
       cells (the specification's Cell count).
   * - ``sga32`` size
     - 167,680 synthesized cells against at most 159,000 (run r27)
     - The derivative's rows and merge slices; its area work follows with
       its layout.

Views and checksums
~~~~~~~~~~~~~~~~~~~

``views/`` holds the LEF, the SS and FF Liberty and the four stand-alone SDC
files of run r28 (commit aa0144a), compared with the build by sign-off's
``rebuilt`` check. The GDS is written without timestamps, so its SHA-256
repeats between identical builds; the SPEF keeps its ``*DATE`` line, so its
SHA-256 changes with each write. The SHA-256 in run r28 (``make
release-checksums``):

================  ================================================================
File              SHA-256
================  ================================================================
``6_final.gds``   ca5feca48359d9829830d75ce66aff4fecaa0c85a5bb4dc364e85f643662ac91
``6_final.v``     62ef2596e49a308d7fec9a54bb3791c0a19836a9b108ecf020ef8bcb54dfa3e2
``6_final.spef``  e4816c21fe982968a456d33d8c94dd31cedbbcd7b6b3784f29bede4e1c767cba
================  ================================================================

Release 1.1
-----------

Release 1.1 is commit 56c6d64, made from the database of run r23 and signed
off as run r24, in which ``make signoff SIGNOFF_ARGS=--record`` ran in the
checkout of run r23. Run r23 took the build of run r21, which a clean
checkout had built from synthesis, and ran the routed clock ECO, the
threshold-voltage ECO, finishing and the views with the flow of commit
1771f4a; no stage before the clock ECO reran. The commits after 56c6d64
change only documents, run records and the floorplan picture.

The sign-off command ends SIGNOFF OPEN in run r24: 27 checks pass and the
mutant score is open on the pending list. The block is not signed off:
standard-cell power at quarter load is 41.1% of full load against at most
40%, and the mutant score of the sample redrawn on the changed RTL is 80%
against 85%. ``signoff run --release`` on the same database ends SIGNOFF
FAIL on ``mutants`` alone (see the record of run r24), since a release run
allows no open item.

One ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit
56c6d64, with an empty build folder, rebuilt the block from synthesis and
ended SIGNOFF OPEN in the same way (run r25). Its databases, final netlist,
views and recorded figures equal those of runs r23 and r24.

The first candidate for release 1.1, commit 3c310bf (run r21, signed off as
run r22), failed clock slew at TT: 69.4 ps against 60 ps on the 23 flops of
one leaf whose buffer the tree builder had placed up to 43 um from them.

Changes
~~~~~~~

Release 1.1 reopens the RTL to cut the power that a quarter load does not
need, with release 1.0's breakdown as the reason. No function changed: row
0's inputs, the predecessor reads and the results of every bench test are
the same, cycle by cycle, as in release 1.0.

* Predecessor reads carry their job's last row group and stop there, so the
  groups below a short job's rows stay closed.
* Results cross the groups below a job's last row on a result clock per
  group, beside the group gate, rather than on the group clock.
* The sequencer's issue line moves the column's flags and a 3-bit index into
  an eight-entry node table, 68 flops a cycle instead of 381. Row 0 still
  takes its sources and column fields from registers.
* The clock tree stage builds the trunk's delay chains from ``BUFx2``
  stages, aims at sign-off's own 342 port registers, and times each SRAM's
  lead with its wire.
* The floorplan keeps RTL freeze's outline, which the larger netlist would
  otherwise have grown past the die goal.
* A routed clock ECO after detailed routing moves any leaf buffer whose
  flops see more than 62 ps of clock slew at SS to its flops' centre and
  routes its nets again, and stops the flow if a leaf is still over. The
  threshold-voltage ECO now follows it on its parasitics, and mended the
  one hold path that the earlier clock made short.
* The FF timing view's session reports slack with the constraints read
  whole, the hand-off LEF, Liberty and SDC are kept in ``views/`` and
  compared by sign-off, and the detail-route stage reports the router's
  final count.

Figures
~~~~~~~

Figures that rest on the typical-only SRAM views are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.0, run r19
     - Release 1.1, runs r23 and r24
   * - Setup at SS, ``func``, 1.176 ns
     - slack at least 0
     - +16.4 ps
     - +23.6 ps (``shift`` +930.0 ps)
   * - Hold at FF, both modes
     - slack at least 0
     - +1.2 ps
     - +2.9 ps
   * - Clock slew at TT
     - at most 60 ps
     - 49.0 ps
     - 47.3 ps, 0 of 19,443 pins over (69.4 ps in run r22)
   * - Port register skew of ``clk`` at SS
     - within 58.8 ps of the mean
     - 56.7 ps
     - 49.5 ps (0 of 342 over), 34.3 ps at TT, 26.1 ps at FF
   * - Data slew at SS
     - at most 320 ps
     - 310.7 ps
     - 317.3 ps
   * - Static IR drop, ``VDD`` and ``VSS``
     - at most 2% per rail
     - 1.28% and 1.74%
     - 1.28% and 1.74% (estimate)
   * - Standard-cell power at full, quarter and idle load, TT
     - reported
     - 21.62, 9.75 and 1.28 mW
     - 20.66, 8.49 and 1.10 mW
   * - Quarter-load standard-cell power
     - at most 40% of full load
     - 45.1%
     - 41.1%
   * - Idle standard-cell power
     - at most 15% of full load
     - 5.9%
     - 5.3%
   * - SRAM power at full, quarter and idle load, TT (Liberty)
     - reported
     - 32.66, 18.04 and 5.61 mW
     - 32.66, 14.63 and 5.61 mW
   * - Power at full load, sign-off (SRAMs plus 4 mW each)
     - reported
     - 86.30 mW
     - 85.34 mW
   * - Flops behind clock gates
     - at least 90%
     - 99.0%
     - 99.0%
   * - SLVT cells
     - at most 32%
     - 0.28%
     - 0.22%
   * - Die
     - at most 41,500 um2
     - 41,411.9 um2
     - 41,411.9 um2
   * - Cells as placed (hold cells)
     - about 53,000
     - 145,559 (8,388)
     - 146,877 (7,267)
   * - DRC, LVS, routing
     - clean
     - clean
     - 0 judged DRC markers, LVS clean, 0 router violations, no signal above M7
   * - Scan shift through every chain
     - no mismatch
     - 9 chains, 0 mismatches
     - 9 chains, 19,433 flops, 0 mismatches
   * - Mutants caught, all and control
     - at least 85% and 70%
     - 26 of 30 and 18 of 20
     - 24 of 30 and 19 of 20
   * - Line and branch coverage
     - at least 90%
     - 100% and 100%
     - 100% and 100%

Open items
~~~~~~~~~~

The three items below are rows of ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Quarter-load standard-cell power
     - 41.1% of full load against at most 40% (runs r21 and r23), after 55.4%,
       45.8% and 45.1% in runs r11, r14 and r17
     - Groups 0 and 1 do the same work at quarter load as at full load
       (34.4% of full load on their own), and the sequencer, the clock trunk
       and the result path still take about 1.7 mW at the full job rate (the
       specification's Power section).
   * - Mutants caught
     - 24 of 30 (80%) against at least 85% (runs r22 and r24)
     - The changed RTL redrew the sample. The survivors need runs that the
       testbench, held as in release 1.0, does not have, among them a reset
       while a result crosses a row group on its new result clock.
   * - Cells as placed
     - 146,877 against about 53,000, 2.8 times (runs r21 and r23)
     - Synthesis alone gives 131,956 cells at 24 rows, most of them in the
       rows and merge slices (see the specification's Cell count).

Views and checksums
~~~~~~~~~~~~~~~~~~~

``views/`` holds the LEF, the SS and FF Liberty and the four stand-alone SDC
files of run r23, generated by ``make views`` and compared with each
rebuild by sign-off's ``rebuilt`` check (7 of 7 in run r24). The layout,
netlist and parasitics are not kept in the repository. Their SHA-256 in run
r23 (``make release-checksums``):

================  ================================================================
File              SHA-256
================  ================================================================
``6_final.gds``   f47479e5b6fa277eb195e067c14264c1895d2eeaf985db73be306464ebc9b513
``6_final.v``     8128fde3504d07bc2169935a9388ed922f002f0dd30487656a9d2aa06ddd5248
``6_final.spef``  351608d76078df7ccb70d6cc16781c359009bbbb981ff93d5e7bb1ab64058cbe
================  ================================================================

The GDS and the SPEF carry the date they were written, so a rebuild gives
other SHA-256 for them: run r25's GDS is identical to run r23's by KLayout's
``LayoutDiff``, and its SPEF equal line for line without the ``*DATE``
line, while its final netlist has the SHA-256 above.

Commit 3c310bf's files of run r21 had these SHA-256: ``6_final.gds``
cdfd78f6e69e096afdf1fd8ae4b0079369360e76570d6987ba8032ec446ee5c2,
``6_final.v``
47f928eb9a7b665468fa51b8cc1a74ad6a85f7a10b03a43f16f3267e09a3282b,
``6_final.spef``
cd20b5b1217a8d28dae41eb175d97fa7e9ddd1855b3ed6f73b79e770382b3ab4.


Release 1.0
-----------

Release 1.0 is commit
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
~~~~~~~~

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

In release 1.0 the views were built by ``make views`` into ``build/sga/``
and were not part of the repository: ``sga.lef``, ``sga_SS.lib``, ``sga_FF.lib``, the four
stand-alone constraint files ``sga_func_SS.sdc``, ``sga_func_FF.sdc``,
``sga_shift_SS.sdc`` and ``sga_shift_FF.sdc``, and ``6_final.v``,
``6_final.spef`` and ``6_final.gds``. The integration notes describe them.

Main figures
~~~~~~~~~~~~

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
~~~~~~~~~~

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
~~~~~~~~~~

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
