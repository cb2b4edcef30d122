# Manihiki-SGA

Manihiki-SGA is the sequence-to-graph gap-fill aligner of a pangenome mapping
accelerator. Each instance aligns the read segment between two chained anchors,
end to end, to the window of the pangenome graph that joins them, with
affine-gap scoring on a linear systolic array of `ROWS` processing elements.
Graph bases stream through the array in topological order, one per cycle, and
the block returns the best score in the query's last row with the node and
offset where it occurs. The chip carries sixteen copies, so the block is a
flat hard macro, `sga`, on ASAP7 at 850 MHz (SS, 0.63 V, 100 C), with 24 rows
and eight SRAM macros (six column stores, the node table and the base
memory). The row count is the define `SGA_ROWS`; the 32-row derivative
`sga32`, with ten SRAM macros, shares the sources and its layout follows.

![Floorplan of the final database, run r28: SRAM macros, row groups by colour, M7 bus stripes and pins by port](runs/sga_floorplan.png)

Release 1.2 is commit aa0144a. A clean checkout beside the project built it
from synthesis (run r28), and `make signoff SIGNOFF_ARGS=--record` in that
checkout signed it off with no stage rerun (run r29, recorded in
`runs/signoff.csv`): the sign-off command ends **SIGNOFF PASS**, 29 checks
passed with the lock judged. The block is **not signed off** all the same,
because the project's own power check fails: standard-cell power at quarter
load is 41.6% of full load against at most 40%, after four attempts,
and stays in `signoff/pending` with its cause, as do the starting
utilization in the locked outline (53.39%) and the placed cell count.
`signoff run signoff/sga.toml --release` on the same database, after the
record was committed, ends SIGNOFF PASS with 30 passed and the record 21 of
21. Release 1.2 gives column slots by lifetime, so predecessors may lie at
any distance, and takes its row count from the define `SGA_ROWS`; the
bench passes at 24 and 32 rows. The build took four `make` invocations in its
checkout, because two flow faults were fixed on the way (runs/r28). Release
1.1 is commit 56c6d64 (runs r23 to r25) and release 1.0 commit de344ab. See
`doc/release_notes.rst`.

## Targets

Every figure below comes from the final database of run r28 and its recorded
sign-off, run r29 (commit aa0144a), unless the row names another run.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Throughput, back-to-back jobs | at least 0.99 bases per cycle | 1.000, and 1.000 over one- to seven-base windows | bench `test=workload`, `test=mixed`; sign-off `goals` | met |
| Setup at SS, 1.176 ns, 5% OCV, 35 ps uncertainty | slack at least 0 | +28.0 ps (`func`), +990.3 ps (`shift`) | sign-off `slack` | met |
| Hold at FF, 8 ps uncertainty (300 ps on `ring_clk`) | slack at least 0, both modes | +6.4 ps in both modes, on the ring's scan hop `refused` to `ring_out_data[11]` | sign-off `slack` | met |
| Clock slew at TT | at most 60 ps | 46.7 ps, 0 of 19,848 clock pins over | sign-off `clocks` | met |
| Port register skew | within 58.8 ps of the mean | 54.3 ps at SS (`u_job_queue.entry0[80]`), 39.5 ps at TT, 30.1 ps at FF, 0 of 342 over | sign-off `clocks` | met |
| Data slew at SS | at most 320 ps | 318.6 ps, on pin `_153466_/A2` | sign-off `electrical` | met |
| Static IR drop per rail, SRAMs at 4 mW | at most 2% | VDD 1.27%, VSS 1.74% (estimate: typical-only SRAM views) | sign-off `ir` | met |
| Signal on M1 to M7, a third of M7 kept | no signal above M7 | 0 nets above M7, 63 bus stripes open | sign-off `routing` | met |
| DRC, LVS, routing | clean | 0 judged DRC markers, LVS clean, 0 router violations | sign-off `drc`, `lvs`, `routing` | met |
| SLVT share | at most 32% of cells | 0.15% | `make metrics` | met |
| Flops behind clock gates | at least 90% | 99.0% | `make metrics` | met |
| Standard-cell power, TT, extracted | reported | 20.66 mW full, 8.59 mW quarter, 1.12 mW idle (SRAMs 32.66, 14.63 and 5.61 mW, estimates) | `make power` in run r29 | reported |
| Idle standard-cell power | at most 15% of full load | 5.4% | `make power` | met |
| Quarter-load standard-cell power | at most 40% of full load | 41.6%, after 55.4% (r11), 45.8% (r14), 45.1% (r17) and 41.1% (r21, r23) | `make power`; runs/r20, the specification's Power section | **missed** after four attempts |
| Full-load power with the SRAMs at 4 mW each | reported | 85.3 mW at TT (estimate) | sign-off `power` | reported |
| Cells as placed | about 53,000 (an estimate) | 149,538 (2.8 times), 8,453 of them hold cells; 133,284 after synthesis | `make metrics`; the specification's Cell count | missed, see runs/r05 |
| Outline and starting utilization | 52%, near 1.4:1, die at most 41,500 um2 | RTL freeze's outline kept: 235.3 x 168.5 um core, die 41,412 um2; this netlist starts at 53.39% | sign-off `goals`; `make check-floorplan` | **missed** by 0.39 point, listed |
| Any predecessor distance, up to 128 live nodes | exact alignment | branches of up to 254 nodes, 128 live, jobs inside bubbles, at 24 and 32 rows | bench `test=predecessors`, `test=errors` | met |
| Scan shift through every chain | no mismatch | 9 chains, 19,838 flops, 0 mismatches | `make scan-sim` | met |
| Four-state run after reset | no control output X or Z | pass | `make xcheck` | met |
| Mutants | at least 85% and 70% caught | 27 of 30 (90%) and 19 of 20 at 24 rows; the same at 32 rows (runs/r29) | sign-off `mutants` | met |
| Coverage | 90% of lines and branches | 100% and 100%, at 24 and 32 rows | sign-off `coverage` | met |
| Hand-off views | read back together, and equal to `views/` | LEF, Liberty SS and FF, four SDC files, netlist: pass; `rebuilt` 7 of 7 | `make view-check`; sign-off `rebuilt` | met |
| Sign-off | SIGNOFF PASS and the own checks | SIGNOFF PASS in run r29, 29 passed, with the lock judged; `power` fails on the quarter ratio | r29 | open |

## Closed and open

Closed for release 1.2 (runs r26 to r29):

- Column slots by lifetime. The graph builder gives every node a slot and
  names predecessors by slot, so a window with up to 128 nodes live at once
  is aligned exactly at any distance between a node and its predecessors
  (release 1.1 returned error 5 beyond 127 nodes). A free list in the block
  was reviewed first and dropped at about 20,600 cells (doc/design_review.rst).
- The row count is the define `SGA_ROWS`, read by the RTL and the bench from
  the design description. The bench passes at 24 and 32 rows, in CI too, and
  meets the mutant score at both (27 of 30 and 19 of 20, with the four
  survivors at each shown unreachable from the specification in runs/r29).
- The 32-row derivative is synthesized and sized for its layout (runs/r27).
- The routed clock ECO judges clock slew at TT with the kit's TT Liberty, and
  moves the clock input of a late gated port branch up its delay chain
  (runs/r26, runs/r28). The threshold-voltage ECO can slow a path's launching
  flop for hold.
- The routed SPEF reruns on the content of its inputs, the router counts live
  in one script, stage 4_1 writes its own chain list, and the GDS is written
  without timestamps, so two streams of one database give one checksum.

Open:

- Quarter-load power, 41.6% of full load against 40%, after four
  attempts. At 24 rows an 8-base query keeps a third of the array busy:
  groups 0 and 1 alone are 34.4% of full load, and the sequencer, the clock
  trunk and the result path take about 1.7 mW at the full job rate. The
  32-row derivative, where an 8-base query is a true quarter, is the answer
  that the requirements plan.
- Starting utilization, 53.39% of the locked outline against 52% with one
  point either way. The column-slot lookup adds about 250 um2, and the outline
  and die goal stay as release 1.1 locked them.
- Cells as placed, 149,538 against the planned 53,000, set by the rows and
  merge slices at about 5,000 cells each; and at 32 rows the synthesized
  cells, 167,680 against the derivative's bar of 159,000.
- A window in which more than 128 nodes are live at once must be split by the
  graph builder, even where each job on it would stay within 128, because the
  count is over the window.
- The free registers take their clock about 75 ps later than the gated ones
  on average (the specification's Clock tree section says why this waits).
- The clock ECO's port procedures repeat those of the tree stage, which keeps
  its own copy until its next change, and `make clock-slew-bad` has no bad
  input in this build (the routed database has no leaf over 60 ps), so it
  was last seen failing on release 1.1's routed database.
- The release build ran in one clean checkout beside the project, from an
  empty build folder, but in four `make` invocations: the flow fixes of
  runs r26 and r28 were pulled into it before the clock ECO and before the
  threshold-voltage ECO, and those stages reran. No single uninterrupted
  `make signoff` of the final commit was run.
- The comment above the reset constraints, which the four hand-off
  constraint files copy, says that each reset pin reaches only its own
  synchroniser. Through the synchronisers the pins also reach four outputs,
  as the integration notes say (Clocks and port budgets). The comment is an
  input of every layout stage, so it waits for the next rebuild of the
  layout and the views.
- The SRAM views are typical only, so SRAM timing, power and IR drop are
  estimates, and the DRC deck runs on a sample of windows.

## Documents

- `doc/spec.rst`, the specification: recurrence, units, pipeline, resets,
  clock gating, the clock tree, power budget, floorplan, sizes and margins,
  and the cell count by unit.
- `doc/interface.rst`: ports, word layouts, registers and ordering rules.
- `doc/integration.rst`: the notes for the chip team (pins, supplies and IR
  drop, bus tracks, clocks, resets, ring, scan, power at three loads, views,
  known limits).
- `doc/design_review.rst`: the review findings and the tests and runs that
  cover them.
- `doc/release_notes.rst`: what releases 1.0, 1.1 and 1.2 hold, their
  figures and what is open.
- `runs/`: the table of runs (`runs/runs.csv`), the recorded sign-off figures
  (`runs/signoff.csv`) and a record of each run that decided something.
- `views/`: the hand-off LEF, Liberty and SDC of the release, generated by
  `make views`.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/sga.toml --only lock,design,bench,mutants,coverage`,
`signoff run signoff/sga32.toml --only lock,design,bench,coverage` (the bench
at 32 rows), synthesis and the flow to the legalized placement with its
checks (check_setup, constraints that match nothing, macro legality, supply
connections, the floorplan and scan check, which is also shown rejecting a
crowded channel and reports the starting utilization as open while
`signoff/pending` lists it), `signoff run --early` on that placement, the
four-state Icarus run (`make xcheck`) and the placed metrics (`make
metrics`), each with its bad-input demonstration. It took 15 minutes 27
seconds on a clean checkout of commit 2ed7418, with an empty HOME; the
commit after it changes only this paragraph. `lock` is not
applicable in such a checkout, which lies outside the folder that holds the
locked limits.

`make signoff` builds everything from a clean checkout to GDS and the
hand-off views, runs `signoff run signoff/$(DESIGN).toml`, and then the project's
own checks on the final database (`make checks`: `xcheck`, `metrics`,
`scan-sim` and `power`, then `make view-check`). `SIGNOFF_ARGS=--record`
records the run in `runs/signoff.csv`. In run r28 the flow took 1 hour 51
minutes from synthesis to the routed SPEF on 8 threads (detailed routing 58
minutes), the clock ECO 30 minutes and the rest to the views 20 minutes, and
in run r29 the sign-off command took 47 minutes beside a release run. A
release refreshes `views/` between the flow and sign-off: `make final
views`, `make views-update`, commit `views/`, then `make signoff` on that
commit in the same build folder; no flow input changes, so nothing is
rebuilt, and sign-off's `rebuilt` check compares the committed views with the
built ones. Runs repeat exactly at the fixed 8 threads: the clean checkout of
run r25 rebuilt release 1.1's databases bit for bit, and run r28 routed the
netlist of run r26 to the same database.

The flow runs synthesis, floorplan, scan swap, power grid, placement, scan
stitching, the clock tree (with the flow's own adjustments: registers off far
tree nets, each SRAM clocked ahead of its inputs, port registers near the
mean arrival, chains reordered by leaf), ring-domain and compute hold repair,
global and detailed routing, extraction, a routed clock ECO that moves any
leaf buffer whose flops see more than 60 ps of clock slew at TT to its flops
and hangs a late gated port branch's gate earlier on its delay chain, then
routes their nets again (`5_clock_eco`, which stops the flow if a leaf is
still over), a routed ECO by threshold-voltage swaps on the ECO's parasitics
(`5_vt_eco`, which also recovers leakage and mends hold, slowing a launching
flop where no data cell can), and finishing. Each stage
saves its database and reruns only when the content of its inputs changes.
The GDS is written without timestamps. `make size-report DESIGN=sga32` gives
a level's cells by unit, its area after the scan swap and its outline.
`make views` writes `sga.lef` (M1 to M8 obstructed, M7 open over the bus
stripes, supply pins on M9), `sga_SS.lib` and `sga_FF.lib`, the stand-alone
constraints `sga_{func,shift}_{SS,FF}.sdc`, and keeps `6_final.v`,
`6_final.spef` and `6_final.gds`; `make view-check` reads them back together.

Other targets: `make power` (standard-cell power at full, quarter and idle
load, about 20 minutes), `make power-breakdown` (the same by unit and clock
section), `make clock-report` (clock arrival and skew by kind of sink and
the SRAMs' lead), `make views-update` and `make release-checksums`, `make budget-paths`, `make congestion`, `make floorplan-image` and
`make layout-image`, `make checks-bad`, which shows each own check
failing on a bad input, and `make clock-slew-bad`, which shows the clock
ECO's slew check failing on a routed database with a leaf over the limit
(release 1.1's, 69.4 ps at TT; release 1.2's routed database has none, so
there the target reports no bad input). `make eco` is the earlier ECO with new cells and
detailed routing, which stops with DRT-1231 (run r10).

The project needs these installed tools: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`),
Python 3, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`. No kit file is copied into the repository.
