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

![Floorplan of the final database, run r23: SRAM macros, row groups by colour, M7 bus stripes and pins by port](runs/sga_floorplan.png)

Release 1.1 is commit 56c6d64, made from the database of run r23 and signed
off as run r24 (`make signoff SIGNOFF_ARGS=--record`, recorded in
`runs/signoff.csv`). Run r23 took the build of run r21, which a clean
checkout had built from synthesis, and ran the new routed clock ECO, the
threshold-voltage ECO, finishing and the views. The sign-off command ends
SIGNOFF OPEN: 27 checks pass and the mutant score is open on the pending
list. One `make signoff SIGNOFF_ARGS=--record` in a clean checkout of
commit 56c6d64 then rebuilt the block from synthesis and ended the same way,
with the same databases, netlist, views and recorded figures (run r25,
2 hours 49 minutes). The block is **not signed off**. Standard-cell power at quarter load
is 41.1% of full load against at most 40%, after a fourth attempt that
changed the RTL, and the mutant score of the redrawn sample is 80% against
85%, since the testbench is held as in release 1.0 and has no runs for the
survivors. These stand in `signoff/pending` with their cause, as does the
placed cell count. The first candidate for release 1.1, commit 3c310bf (run
r21, signed off as run r22), failed clock slew at TT on one leaf; the clock
ECO mends it. Release 1.0 is commit de344ab (run r19). See
`doc/release_notes.rst`.

## Targets

Every figure below comes from the final database of run r23 and its recorded
sign-off, run r24 (commit 56c6d64), unless the row names another run.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Throughput, back-to-back jobs | at least 0.99 bases per cycle | 1.000, and 1.000 over one- to seven-base windows | bench `test=workload`, `test=mixed`; sign-off `goals` | met |
| Setup at SS, 1.176 ns, 5% OCV, 35 ps uncertainty | slack at least 0 | +23.6 ps (`func`), +930.0 ps (`shift`) | sign-off `slack` | met |
| Hold at FF, 8 ps uncertainty (300 ps on `ring_clk`) | slack at least 0, both modes | +2.9 ps in both modes | sign-off `slack` | met |
| Clock slew at TT | at most 60 ps | 47.3 ps, 0 of 19,443 clock pins over (69.4 ps in run r22, before the clock ECO) | sign-off `clocks` | met |
| Port register skew | within 58.8 ps of the mean | 49.5 ps at SS, 34.3 ps at TT, 26.1 ps at FF, 0 of 342 over | sign-off `clocks` | met |
| Data slew at SS | at most 320 ps | 317.3 ps | sign-off `electrical` | met |
| Static IR drop per rail, SRAMs at 4 mW | at most 2% | VDD 1.28%, VSS 1.74% (estimate: typical-only SRAM views) | sign-off `ir` | met |
| Signal on M1 to M7, a third of M7 kept | no signal above M7 | 0 nets above M7, 63 bus stripes open | sign-off `routing` | met |
| DRC, LVS, routing | clean | 0 judged DRC markers, LVS clean, 0 router violations | sign-off `drc`, `lvs`, `routing` | met |
| SLVT share | at most 32% of cells | 0.22% | `make metrics` | met |
| Flops behind clock gates | at least 90% | 99.0% | `make metrics` | met |
| Standard-cell power, TT, extracted | reported | 20.66 mW full, 8.49 mW quarter, 1.10 mW idle (SRAMs 32.66, 14.63 and 5.61 mW, estimates) | `make power` in run r24 | reported |
| Idle standard-cell power | at most 15% of full load | 5.3% | `make power` | met |
| Quarter-load standard-cell power | at most 40% of full load | 41.1% (as in run r21), after 55.4% (r11), 45.8% (r14) and 45.1% (r17) | `make power`; runs/r20, the specification's Power section | **missed** after four attempts |
| Full-load power with the SRAMs at 4 mW each | reported | 85.3 mW at TT (estimate) | sign-off `power` | reported |
| Cells as placed | about 53,000 (an estimate) | 146,877 (2.8 times), 7,267 of them hold cells; 131,956 after synthesis | `make metrics`; the specification's Cell count | missed, see runs/r05 |
| Outline and starting utilization | 52%, near 1.4:1, die at most 41,500 um2 | RTL freeze's outline kept: 235.3 x 168.5 um core, die 41,412 um2; this netlist starts at 52.8% | sign-off `goals`; `make check-floorplan` | met |
| Scan shift through every chain | no mismatch | 9 chains, 19,433 flops, 0 mismatches | `make scan-sim` | met |
| Four-state run after reset | no control output X or Z | pass | `make xcheck` | met |
| Mutants | at least 85% and 70% caught | 24 of 30 (80%) and 19 of 20 on the sample redrawn for the changed RTL | sign-off `mutants` | **missed**, listed in `signoff/pending` |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off `coverage` | met |
| Hand-off views | read back together, and equal to `views/` | LEF, Liberty SS and FF, four SDC files, netlist: pass; `rebuilt` 7 of 7 | `make view-check`; sign-off `rebuilt` | met |
| Sign-off | SIGNOFF PASS and the own checks | SIGNOFF OPEN in run r24, 27 passed, mutants open; `power` fails on the quarter ratio | r24 | open |

## Closed and open

Closed for release 1.1 (runs r20 to r24):

- Power structure for partial load. Predecessor reads stop at the job's last
  row group, results cross the groups below on a result clock of their own,
  and the sequencer's issue line clocks 68 flops a cycle instead of 381
  (runs/r20). The trunk's delay chains are built from `BUFx2` stages.
- The floorplan keeps RTL freeze's outline, so the die stays at 41,412 um2.
- The clock tree stage aims at sign-off's own set of 342 port registers and
  times the SRAM leads with their wire; `make clock-report` gives arrival
  and skew by kind of sink.
- Clock slew at TT, 47.3 ps (run r24). The routed clock ECO moved the one
  leaf whose buffer the tree builder had placed up to 43 um from its flops
  (69.4 ps in run r22) and routed it again (runs/r23).
- The FF timing view's session reports its slack with the constraints read
  whole (+2.9 ps of hold in run r23, as in sign-off), the hand-off LEF,
  Liberty and SDC are kept in `views/` and compared at sign-off, and the
  detail-route stage reports the router's final count.

Open:

- Quarter-load power, 41.1% of full load against 40%, after four attempts.
  Groups 0 and 1 do the same work at both loads (34.4% of full load on
  their own), and the sequencer, the clock trunk and the result path still
  take about 1.7 mW at the full job rate.
- Mutants, 24 of 30 on the redrawn sample. The survivors need runs that the
  testbench, held as in release 1.0, does not have.
- Cells as placed, 2.8 times the planned estimate, set by the rows and merge
  slices at about 5,000 cells each (runs/r05, the specification's Cell
  count).
- A window that joins two nodes more than 127 nodes apart returns error 5,
  because the column slot is the node index modulo 128.
- Data slew at SS has 2.7 ps of margin (317.3 ps against 320 ps), and hold
  at FF 2.9 ps, on the path from the graph loader's window flag to the
  sequencer's error register, whose launch the clock ECO made about 10 ps
  earlier (runs/r23).
- The flow re-extracts `5_route.spef` when `flow/extract.tcl` is newer than
  it, and the SPEF carries its date, so a checkout that reuses an old build
  folder reruns the clock ECO (15 minutes) with no change of content.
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
- `doc/release_notes.rst`: what releases 1.0 and 1.1 hold, their figures and
  what is open.
- `runs/`: the table of runs (`runs/runs.csv`), the recorded sign-off figures
  (`runs/signoff.csv`) and a record of each run that decided something.
- `views/`: the hand-off LEF, Liberty and SDC of the release, generated by
  `make views`.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/sga.toml --only lock,design,bench,mutants,coverage`,
synthesis and the flow to the legalized placement with its checks
(check_setup, constraints that match nothing, macro legality, supply
connections, the floorplan and scan check, which is also shown rejecting a
crowded channel), `signoff run --early` on that placement, the four-state
Icarus run (`make xcheck`) and the placed metrics (`make metrics`), each with
its bad-input demonstration. It took 13 minutes 1 second on a clean checkout of commit f65d161, with an empty HOME.

`make signoff` builds everything from a clean checkout to GDS and the
hand-off views, runs `signoff run signoff/sga.toml`, and then the project's
own checks on the final database (`make checks`: `xcheck`, `metrics`,
`scan-sim` and `power`, then `make view-check`). `SIGNOFF_ARGS=--record`
records the run in `runs/signoff.csv`. In run r21 the flow took about 2 hours from the floorplan to the views on 8 threads (detailed routing alone 53 minutes, with other runs on the machine), the clock ECO of run r23 took 15 minutes, and in run r24 the sign-off command took 23 minutes and the own checks 8 minutes. A release refreshes `views/` between the flow and sign-off: `make final views`, `make views-update`, commit `views/`, then `make signoff` on that commit in the same build folder; no flow input changes, so nothing is rebuilt, and sign-off's `rebuilt` check compares the committed views with the built ones. Runs repeat exactly at the
fixed 8 threads: the clean checkout of run r18 rebuilt the final netlist of
run r15 bit for bit, and runs r20 and r21 placed the same netlist alike.

The flow runs synthesis, floorplan, scan swap, power grid, placement, scan
stitching, the clock tree (with the flow's own adjustments: registers off far
tree nets, each SRAM clocked ahead of its inputs, port registers near the
mean arrival, chains reordered by leaf), ring-domain and compute hold repair,
global and detailed routing, extraction, a routed clock ECO that moves any
leaf buffer whose flops see more than 62 ps of clock slew at SS to its flops
and routes its nets again (`5_clock_eco`, which stops the flow if a leaf is
still over), a routed ECO by threshold-voltage swaps on the ECO's parasitics
(`5_vt_eco`, which also recovers leakage and mends hold), and finishing. Each stage
saves its database and reruns only when the content of its inputs changes.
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
ECO's slew check failing on the routed database before the ECO. `make eco` is the earlier ECO with new cells and
detailed routing, which stops with DRT-1231 (run r10).

The project needs these installed tools: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`),
Python 3, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`. No kit file is copied into the repository.
