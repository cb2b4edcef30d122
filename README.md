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

![Routed layout, run r08](runs/sga_routed.jpg)

The block is **not signed off**. It is routed to GDS at full size (run r08),
and the full sign-off run of both modes at SS, TT and FF is recorded (run
r09). That run passed 25 checks and failed on one FF hold path of 3.1 ps,
one clock pin's slew at TT, three data slews at SS and the missing record
file. The ECO stage that repairs them stops in detailed routing (run r10). Both power ratios miss
their targets by a wide margin, because the clock network that feeds the
leaf clock gates runs at every load. RTL freeze is not declared, because
that miss calls for an RTL change, a level of clock gating above the leaf
gates.

Figures come from the database of run r08 (flow of commit 0cd9091, RTL of
commit 270e654) and its sign-off run r09, unless a row says otherwise.

## Targets

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Throughput, back-to-back jobs | at least 0.99 bases per cycle | 1.000, and 1.000 over one- to seven-base windows | bench `test=workload`, `test=mixed`; sign-off `goals`, r09 | met |
| Setup at SS, 1.176 ns, 5% OCV, 35 ps uncertainty | slack at least 0 | +36.7 ps (func), +992 ps (shift) | sign-off `slack`, r09 | met |
| Hold at FF, 8 ps uncertainty (300 ps on `ring_clk`) | slack at least 0, both modes | -3.1 ps on 1 of 39,636 endpoints; ring domain met with 866 delay cells | sign-off `slack`, r09 | missed, ECO open |
| Clock slew at TT | at most 60 ps | 70.1 ps at one register | sign-off `clocks`, r09 | missed, ECO open |
| Data slew at SS | at most 320 ps | 341.7 ps worst, 3 pins | sign-off `electrical`, r09 | missed, ECO open |
| Port skew at port registers | within 58.8 ps of the mean | 21.3 ps | sign-off `clocks`, r09 | met |
| Static IR drop per rail, SRAMs at 4 mW | at most 2% | VDD 1.27%, VSS 1.81% (estimate: typical-only SRAM views) | sign-off `ir`, r09 | met |
| Signal on M1 to M7, a third of M7 kept | no signal above M7 | 376 um of signal on M7, 1,260 of 3,765 M7 tracks kept | sign-off `routing`, r09; floorplan check | met |
| DRC, LVS, routing | clean | 0 judged DRC markers in the 90 of 450 windows that the deck ran on, LVS clean, 0 router markers | sign-off `drc`, `lvs`, `routing`, r09 | met |
| SLVT share | at most 32% of cells | 18.0% | `make metrics`, r08 | met |
| Flops behind clock gates | at least 90% | 97.9% | `make metrics`, r08 | met |
| Idle standard-cell power | at most 15% of full load | 34.5% (6.65 of 19.26 mW, TT, extracted) | `make power`, r08 database | missed |
| Quarter-load standard-cell power | at most 40% of full load | 55.4% (10.67 of 19.26 mW) | `make power`, r08 database | missed |
| Full-load power, `test=workload` | reported | 85.1 mW at TT, 65.1 mW of it in the SRAMs (estimate) | sign-off `power`, r09 | reported |
| Cells as placed | about 53,000 | 156,014 on the final database (2.9 times) | r08, `make metrics` | missed, see runs/r05 |
| Starting utilization, outline | 52%, near 1.4:1 | 52.9%, 236.6 x 169.0 um core | r05 | met |
| Scan shift through every chain | no mismatch | 9 chains, 19,232 flops, 0 mismatches on the final netlist | `make scan-sim`, r08 database | met |
| Four-state run after reset | no control output X or Z | pass | `make xcheck` | met |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 | sign-off `mutants`, r09 | met, two weak spots listed in the specification |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off `coverage`, r09 | met |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack, clocks, electrical, record | r09 | open |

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
its bad-input demonstration. It took 26 minutes on a clean checkout of
commit 708b90c.

`make signoff` builds everything from a clean checkout to GDS and the
hand-off views (`make route final views`), runs `signoff run
signoff/sga.toml`, and then the project's own checks on the final database
(`make checks`: `xcheck`, `metrics`, `scan-sim` and `power`). From
synthesis to the GDS the flow took about three and a half hours on 8
threads, 75 minutes of it in detailed routing, and the sign-off run took
75 minutes. The views are written one corner a session
(`sga_SS.lib`, `sga_FF.lib`, `sga.lef`, with `6_final.v`, `6_final.spef`,
`6_final.gds` and the constraints in `constraints/`).

Other targets: `make budget-paths` (worst SS slack of the loop, row-to-row,
input-stage and merge path groups), `make congestion`, `make layout-image`,
and `make checks-bad`, which shows each own check failing on a bad input.
`make power` simulates the bench's workload, quarter and idle runs on the
final netlist in Verilator and reports standard-cell power at TT (about
15 minutes).

The project needs these installed tools: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3, GNU make, and the ASAP7
platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. No kit file
is copied into the repository.

## Open items

- The ECO stage (`make eco`) stops in detailed routing with DRT-1231 on
  one register's SE pin in each of four attempts (run r10), so the hold,
  clock-slew and data-slew misses of run r09 stay open. `make final` builds
  the database of runs r08 and r09 from `5_route.odb`, without the ECO.
- Idle and quarter-load power miss their ratios. The clock network between
  the root and the 566 leaf clock gates and 406 free flops (4.3 mW), and
  those cells' clock pins (1.9 mW), make up 94% of the 6.65 mW at idle
  (run r11). A gate per row group and per result buffer above the leaf
  gates is the RTL change that the runs call for, and RTL freeze waits for
  it.
- The placed cell count is 2.9 times the planned 53,000 (run r05 gives the
  cause).
- A window that joins two nodes more than 127 nodes apart returns error 5,
  because the column slot is the node index modulo 128.
- `runs/signoff.csv` does not exist yet, so sign-off's `record` check fails.
  It is written by the next full run with `--record`, on the database after
  the ECO.
- The own checks' runs on the final database: `xcheck` and `metrics` pass,
  `scan-sim` passed on the r08 netlist (9 chains, 0 mismatches), and `power`
  fails on both ratios. `make checks-bad` was run for each check when it was
  written, not again on the final database.
