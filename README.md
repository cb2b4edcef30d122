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

![Floorplan of the final database, run r19: SRAM macros, row groups by colour, M7 bus stripes and pins by port](runs/sga_floorplan.png)

The sign-off command passes: `make signoff SIGNOFF_ARGS=--record`, run in a
clean checkout, ends **SIGNOFF PASS** (run r19, recorded in
`runs/signoff.csv`). The block is still **not signed off**, because one of
the project's own checks fails on a target that three attempts have missed:
standard-cell power at quarter load is 45.1% of full load against at most
40%. The placed cell count, 2.7 times the planned estimate, is the other
listed miss. Both stand in `signoff/pending` with their cause. Release 1.0,
commit de344ab, is made from this database (see
`doc/release_notes.rst`). RTL freeze is declared at commit b37d28d, and the
RTL has not changed since.

## Targets

Every figure below comes from the final database of run r19, built by
`make signoff SIGNOFF_ARGS=--record` in a clean checkout (commit de344ab,
RTL of commit b37d28d), and its recorded sign-off, unless the row names
another run.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Throughput, back-to-back jobs | at least 0.99 bases per cycle | 1.000, and 1.000 over one- to seven-base windows | bench `test=workload`, `test=mixed`; sign-off `goals` | met |
| Setup at SS, 1.176 ns, 5% OCV, 35 ps uncertainty | slack at least 0 | +16.4 ps (`func`), +960.7 ps (`shift`) | sign-off `slack` | met |
| Hold at FF, 8 ps uncertainty (300 ps on `ring_clk`) | slack at least 0, both modes | +1.2 ps in both modes | sign-off `slack` | met |
| Clock slew at TT | at most 60 ps | 49.0 ps | sign-off `clocks` | met |
| Port register skew | within 58.8 ps of the mean | 56.7 ps at SS, 51.9 ps at TT, 48.6 ps at FF, 0 of 342 over | sign-off `clocks` | met |
| Data slew at SS | at most 320 ps | 310.7 ps | sign-off `electrical` | met |
| Static IR drop per rail, SRAMs at 4 mW | at most 2% | VDD 1.28%, VSS 1.74% (estimate: typical-only SRAM views) | sign-off `ir` | met |
| Signal on M1 to M7, a third of M7 kept | no signal above M7 | 0 nets above M7, 63 bus stripes open | sign-off `routing` | met |
| DRC, LVS, routing | clean | 0 judged DRC markers (the deck ran on a sample of windows), LVS clean, 0 opens, shorts and rule markers | sign-off `drc`, `lvs`, `routing` | met |
| SLVT share | at most 32% of cells | 0.28% | `make metrics` | met |
| Flops behind clock gates | at least 90% | 99.0% | `make metrics` | met |
| Standard-cell power, TT, extracted | reported | 21.62 mW full, 9.75 mW quarter, 1.28 mW idle (SRAMs 32.66, 18.04 and 5.61 mW, estimates) | `make power` | reported |
| Idle standard-cell power | at most 15% of full load | 5.9% | `make power` | met |
| Quarter-load standard-cell power | at most 40% of full load | 45.1%, after 55.4% (r11) and 45.8% (r14) | `make power`; runs/r17 | missed after three attempts |
| Full-load power with the SRAMs at 4 mW each | reported | 86.3 mW at TT (estimate) | sign-off `power` | reported |
| Cells as placed | about 53,000 (an estimate) | 145,559 (2.7 times); 129,648 after synthesis | `make metrics`; the specification's Cell count | missed, see runs/r05 |
| Outline and starting utilization | 52%, near 1.4:1, die at most 41,500 um2 | 52.9% at the floorplan, 235.3 x 168.5 um core, die 41,412 um2 | sign-off `goals` | met |
| Scan shift through every chain | no mismatch | 9 chains, 19,234 flops, 0 mismatches | `make scan-sim` | met |
| Four-state run after reset | no control output X or Z | pass | `make xcheck` | met |
| Mutants | at least 85% and 70% caught | 26 of 30 and 18 of 20 | sign-off `mutants` | met, two weak spots listed in the specification |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off `coverage` | met |
| Hand-off views | read back together | LEF, Liberty SS and FF, four SDC files, netlist | `make view-check` | met |
| Sign-off | SIGNOFF PASS and the own checks | SIGNOFF PASS, also with `--release`; `power` fails on the quarter ratio | r19 | open |

## Closed and open

Closed in runs r15 to r19 (see their records):

- Clock slew and port skew. The clock tree stage moves registers off far
  tree nets, gives late port registers their own leaf higher on their
  branch, and counts the reset synchronisers' flops.
- Hold padding. The chains are reordered by leaf after the tree, the SRAMs
  are clocked ahead of their launching registers, and the hold margin comes
  from the measured shift between estimate and extraction: 8,390 hold cells
  against 33,505, and 145,559 placed cells against 170,657.
- The routed ECO recovers SLVT leakage, mends data slew, and takes its
  figures after a full timing update (the -945.5 ps of run r12 was a stale
  incremental worst slack).
- Power is measured with the routed SPEF and over the bench's windows in
  both `make power` and sign-off; runs/r17 reconciles the two.
- Hand-off views, their check, the integration notes and the release notes.

Open:

- Quarter-load power, 45.1% of full load against 40%, after three
  attempts. At 24 rows a quarter load computes in a third of the array, and
  2.7 mW outside the row groups burns alike at both loads (the sequencer at
  the full job rate and the ungated clock trunk). The RTL cuts estimated
  from the breakdown reach 42 to 44% at best (runs/r17).
- Cells as placed, 2.7 times the planned estimate, set by the rows and merge
  slices at about 5,000 cells each (runs/r05, the specification's Cell
  count).
- A window that joins two nodes more than 127 nodes apart returns error 5,
  because the column slot is the node index modulo 128.
- Hold at FF has 1.2 ps of slack and port skew at SS 2.1 ps of margin in
  the recorded run. The SRAM leads at the tree fall short of their 50 ps aim
  (the specification's Clock tree section).
- The SRAM views are typical only, so SRAM timing, power and IR drop are
  estimates, and the DRC deck runs on a sample of windows.

## Documents

- `doc/spec.rst`, the specification: recurrence, units, pipeline, resets,
  clock gating, the clock tree, floorplan, sizes and margins, and the cell
  count by unit.
- `doc/interface.rst`: ports, word layouts, registers and ordering rules.
- `doc/integration.rst`: the notes for the chip team (pins, supplies and IR
  drop, bus tracks, clocks, resets, ring, scan, power at three loads, views,
  known limits).
- `doc/design_review.rst`: the review findings and the tests and runs that
  cover them.
- `doc/release_notes.rst`: what release 1.0 holds, its figures and what is
  open.
- `runs/`: the table of runs (`runs/runs.csv`), the recorded sign-off figures
  (`runs/signoff.csv`) and a record of each run that decided something.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/sga.toml --only lock,design,bench,mutants,coverage`,
synthesis and the flow to the legalized placement with its checks
(check_setup, constraints that match nothing, macro legality, supply
connections, the floorplan and scan check, which is also shown rejecting a
crowded channel), `signoff run --early` on that placement, the four-state
Icarus run (`make xcheck`) and the placed metrics (`make metrics`), each with
its bad-input demonstration. It took 15 minutes on a clean checkout of commit 5522a88.

`make signoff` builds everything from a clean checkout to GDS and the
hand-off views, runs `signoff run signoff/sga.toml`, and then the project's
own checks on the final database (`make checks`: `xcheck`, `metrics`,
`scan-sim` and `power`, then `make view-check`). `SIGNOFF_ARGS=--record`
records the run in `runs/signoff.csv`. In runs r18 and r19 the flow took 1 hour 29 minutes from synthesis to the views on 8 threads, the sign-off command about 45 minutes and the own checks about 25 minutes. Runs repeat exactly at the
fixed 8 threads: the clean checkout of run r18 rebuilt the final netlist of
run r15 bit for bit.

The flow runs synthesis, floorplan, scan swap, power grid, placement, scan
stitching, the clock tree (with the flow's own adjustments: registers off far
tree nets, each SRAM clocked ahead of its inputs, port registers near the
mean arrival, chains reordered by leaf), ring-domain and compute hold repair,
global and detailed routing, extraction, a routed ECO by threshold-voltage
swaps (`5_vt_eco`, which also recovers leakage), and finishing. Each stage
saves its database and reruns only when the content of its inputs changes.
`make views` writes `sga.lef` (M1 to M8 obstructed, M7 open over the bus
stripes, supply pins on M9), `sga_SS.lib` and `sga_FF.lib`, the stand-alone
constraints `sga_{func,shift}_{SS,FF}.sdc`, and keeps `6_final.v`,
`6_final.spef` and `6_final.gds`; `make view-check` reads them back together.

Other targets: `make power` (standard-cell power at full, quarter and idle
load, about 20 minutes), `make power-breakdown` (the same by unit and clock
section), `make clock-report` (clock arrival by kind of sink and the SRAMs'
lead), `make budget-paths`, `make congestion`, `make floorplan-image` and
`make layout-image`, and `make checks-bad`, which shows each own check
failing on a bad input. `make eco` is the earlier ECO with new cells and
detailed routing, which stops with DRT-1231 (run r10).

The project needs these installed tools: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`),
Python 3, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`. No kit file is copied into the repository.
