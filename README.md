# Manihiki-SGA

Manihiki-SGA is the sequence-to-graph gap-fill aligner of a pangenome mapping
accelerator. Each instance aligns the read segment between two chained anchors,
end to end, to the window of the pangenome graph that joins them, with
affine-gap scoring on a linear systolic array of `ROWS` processing elements
(24 in this build). Graph bases stream through the array in topological order,
one per cycle, and the block returns the best score in the query's last row
with the node and offset where it occurs. The chip carries sixteen copies, so
the block is a flat hard macro, `sga`, on ASAP7 at 850 MHz (SS, 0.63 V,
100 C), with eight SRAM macros at 24 rows (six column stores, the node table
and the base memory).

![Placed layout, run r05](runs/sga_placed.jpg)

The block is **not signed off**. The RTL, bench and placed layout below are
complete at full size, and the clock tree is built (run r06). Routing, the
GDS and the full sign-off run are still to come. Figures come from commit
c5250d6 (placement, run r05), commit 270e654 (bench, mutants, coverage and
the early sign-off run, from a clean CI run) and the clock-tree run r06,
unless a row says otherwise. Timing after the tree is the flow's own report
with estimated parasitics, not sign-off's.

## Targets

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Throughput, back-to-back jobs | at least 0.99 bases per cycle | 1.000, and 1.000 over one- to seven-base windows | bench `test=workload`, `test=mixed`, RTL | met on RTL |
| Setup at SS, 1.176 ns, 5% OCV, 35 ps uncertainty | slack at least 0 | +3.5 ps placed with ideal clocks; +2.2 ps after the tree | r05, r06 | before routing |
| Hold at FF, 8 ps uncertainty (300 ps on `ring_clk`) | slack at least 0 | +5.7 ps after the tree, with 866 delay cells in the ring domain and 16,048 hold buffers | r06 | before routing |
| SLVT share | at most 32% of cells | 20.9% | r05, `make metrics` | met at placement |
| Flops behind clock gates | at least 90% | 97.9% | r05, `make metrics` | met at placement |
| Idle standard-cell power | at most 15% of full load | not measured | | open |
| Quarter-load standard-cell power | at most 40% of full load | not measured | | open |
| Static IR drop per rail | at most 2% | not measured | | open |
| Cells as placed | about 53,000 | 132,397 (2.5 times) | r05 | missed, see runs/r05 |
| Starting utilization, outline | 52%, near 1.4:1 | 52.9%, 236.6 x 169.0 um core | r05 | met |
| Port budgets, derates, exceptions | sign-off `sdc`, `constrained`, `exceptions` | pass | early run on r05 | met before routing |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 | CI, commit 270e654 | met, two weak spots listed in the specification |
| Coverage | 90% of lines and branches | 100% and 100% | CI, commit 270e654 | met |
| Sign-off | SIGNOFF PASS | not run on a layout | | open |

The RTL keeps each part of the plan: a two-entry job queue, a graph loader
with first and last beat flags, a node sequencer that reads up to eight
cycles ahead and schedules column-store reads earliest deadline first, a
merge slice and column macro for every four rows, results that travel down
the array in job order into a buffer sized for back-to-back one-base jobs,
and a configuration ring with staged, committed and pending sets and a
confirmed handshake into the compute clock.

## Documents

- `doc/spec.rst`, the specification: recurrence, units, pipeline, resets,
  clock gating, floorplan and sizes.
- `doc/interface.rst`: ports, word layouts, registers and ordering rules.
- `doc/design_review.rst`: the review findings and the tests and runs that
  cover them.
- `runs/`: the table of runs (`runs/runs.csv`) and a record of each run
  that decided something.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/sga.toml --only lock,design,bench,mutants,coverage`,
synthesis and the flow to the legalized placement with its checks
(check_setup, constraints that match nothing, macro legality, supply
connections, the floorplan and scan check, which is also shown rejecting a
crowded channel), `signoff run --early` on that placement, the four-state
Icarus run (`make xcheck`) and the placed metrics (`make metrics`), each with
its bad-input demonstration. It took 25 minutes on a clean checkout.

Other targets: `make place` (setup repair after placement), `make congestion`
(global route), `make scan-sim` (shift through all nine chains on the
stitched netlist, about 20 minutes), `make layout-image`.

The project needs these installed tools: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3, GNU make, and the ASAP7
platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. No kit file
is copied into the repository.

## Open items

- Routing, GDS, hand-off views and the full sign-off run. The flow's scripts
  for them are written (`make route`, `make final`, `make views`,
  `make signoff`) but have not completed a run.
- Power at idle, quarter and full load, and static IR drop.
- The placed cell count is 2.5 times the planned 53,000 (run r05 gives the
  cause).
- A window that joins two nodes more than 127 nodes apart returns error 5,
  because the column slot is the node index modulo 128.
