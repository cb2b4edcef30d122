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

![Routed layout, run r12](runs/sga_routed.jpg)

The block is **not signed off**. It is routed to GDS at full size with a
clock gate per row group (run r12), and the full sign-off run of both modes
at SS, TT and FF is recorded in `runs/signoff.csv` (run r13). The repeat
run r13b ends SIGNOFF OPEN, with 28 checks passed and only `clocks` open.
Setup, hold, data slew, IR drop, DRC, LVS, routing and the idle power ratio
are met. Two clock figures miss: five register clock pins see 78.5 ps of slew at TT
against 60 ps, and port register skew at SS is 72.9 ps against 58.8 ps,
both from nine result-unit registers that the tree builder left on a long
level-4 net. Quarter-load power is 45.8% of full load against 40%, and the
placed cell count is 3.2 times the plan. Each miss is a row of
`signoff/pending`. RTL freeze is declared at commit b37d28d.

Figures come from the database of run r12 (RTL of commit b37d28d, flow of
commit 12796ea) and its sign-off runs r13 and r13b, unless a row says
otherwise.

## Targets

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Throughput, back-to-back jobs | at least 0.99 bases per cycle | 1.000, and 1.000 over one- to seven-base windows | bench `test=workload`, `test=mixed`; sign-off `goals`, r13 | met |
| Setup at SS, 1.176 ns, 5% OCV, 35 ps uncertainty | slack at least 0 | +18.5 ps (func), +951 ps (shift) | sign-off `slack`, r13 | met |
| Hold at FF, 8 ps uncertainty (300 ps on `ring_clk`) | slack at least 0, both modes | +7.3 ps; ring domain met with 886 delay cells | sign-off `slack`, r13 | met |
| Clock slew at TT | at most 60 ps | 78.5 ps at 5 of 19,244 clock pins | sign-off `clocks`, r13 | missed |
| Data slew at SS | at most 320 ps | 308.7 ps worst | sign-off `electrical`, r13 | met |
| Port skew at port registers | within 58.8 ps of the mean | 72.9 ps at SS (25 of 342 over), 57.7 ps at TT, 50.0 ps at FF | sign-off `clocks`, r13 | missed at SS |
| Static IR drop per rail, SRAMs at 4 mW | at most 2% | VDD 1.15%, VSS 1.57% (estimate: typical-only SRAM views) | sign-off `ir`, r13 | met |
| Signal on M1 to M7, a third of M7 kept | no signal above M7 | 0 nets above M7 | sign-off `routing`, r13 | met |
| DRC, LVS, routing | clean | 0 judged DRC markers in the 87 of 432 windows that the deck ran on, LVS clean, 0 opens, shorts and rule markers | sign-off `drc`, `lvs`, `routing`, r13 | met |
| SLVT share | at most 32% of cells | 17.0% | `make metrics`, r12 database | met |
| Flops behind clock gates | at least 90% | 99.0% (192 free flops) | `make metrics`, r12 database | met |
| Idle standard-cell power | at most 15% of full load | 7.3% (1.43 of 19.64 mW, TT, extracted) | `make power`, r14 | met |
| Quarter-load standard-cell power | at most 40% of full load | 45.8% (9.00 of 19.64 mW); 55.4% before row-group gating (r11) | `make power`, r14 | missed |
| Full-load power, `test=workload` | reported | 79.0 mW at TT with the SRAMs (estimate) | sign-off `power`, r13 | reported |
| Cells as placed | about 53,000 | 170,657 on the final database (3.2 times) | `make metrics`, r12 database | missed, see runs/r05 |
| Starting utilization, outline | 52%, near 1.4:1 | 52.9%, 235.3 x 168.5 um core | r12 | met |
| Scan shift through every chain | no mismatch | 9 chains, 19,234 flops, 0 mismatches on the final netlist | `make scan-sim`, r12 database | met |
| Four-state run after reset | no control output X or Z | pass | `make xcheck` | met |
| Mutants | at least 85% and 70% caught | 26 of 30 and 18 of 20 | sign-off `mutants`, r13 | met, two weak spots listed in the specification |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off `coverage`, r13 | met |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN in r13b (28 passed, `clocks` open); r13, the recorded run, failed also on three pending rows with nothing left under them | r13, r13b | open |

RTL freeze is declared at commit b37d28d. Runs r12 to r14 built and judged
that RTL. From here an RTL change needs a reason from a report, a review or
a failing test.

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
its bad-input demonstration. It took 14 minutes on a clean checkout of
commit b37d28d.

`make signoff` builds everything from a clean checkout to GDS and the
hand-off views (`make route final views`), runs `signoff run
signoff/sga.toml`, and then the project's own checks on the final database
(`make checks`: `xcheck`, `metrics`, `scan-sim` and `power`).
`SIGNOFF_ARGS=--record` records the run in `runs/signoff.csv`. In run r12 the
flow took about one hour and fifty minutes from synthesis to the GDS on 8
threads, 39 minutes of it in detailed routing, and the sign-off run took 43
minutes. The routed database goes through `5_vt_eco`, which swaps cells
between the kit's VT flavours on failing setup or hold paths and leaves the
wires in place, before fill and finishing. The views are written one corner
a session (`sga_SS.lib`, `sga_FF.lib`, `sga.lef`, with `6_final.v`,
`6_final.spef`, `6_final.gds` and the constraints in `constraints/`).

Other targets: `make budget-paths` (worst SS slack of the loop, row-to-row,
input-stage and merge path groups), `make congestion`, `make layout-image`,
`make eco` (the earlier ECO with new cells and detailed routing, which stops
with DRT-1231, run r10), and `make checks-bad`, which shows each own check
failing on a bad input. `make power` simulates the bench's workload, quarter
and idle runs on the final netlist in Verilator and reports standard-cell
power at TT (about 20 minutes).

The project needs these installed tools: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3, GNU make, and the ASAP7
platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. No kit file
is copied into the repository.

## Open items

- Clock slew at TT (78.5 ps at five pins) and port register skew at SS
  (72.9 ps) miss. The tree builder hung nine result-unit registers on the
  level-4 net `clknet_4_3_0_clk_regs`, 35 to 72 um from its buffer, and that
  net drives no leaf buffer, so the clock tree stage's move of trunk-hung
  registers did not apply (run r13). Moving them to the nearest leaf of the
  same source needs a new tree and routing.
- Quarter-load power is 45.8% of full load against 40%, in the second
  attempt (run r14, after 55.4% in run r11). Groups 2 to 5 now cost
  0.28 mW at quarter load. The periphery, which works at the full job rate
  in both runs (2.63 mW, 1.17 mW of it in the sequencer's registers and
  clock tree), and the two computing groups (3.11 mW) set the figure.
- The placed cell count is 3.2 times the planned 53,000 (run r05 gives the
  cause; the tree's hold repair added 17,690 buffers in run r12).
- A window that joins two nodes more than 127 nodes apart returns error 5,
  because the column slot is the node index modulo 128.
- `5_vt_eco` reports a worst setup slack of -945.5 ps after its swaps
  through `sta::worst_slack`, while its own path report and the finishing
  stage's fresh timing give +18.5 ps (run r12). The cause was not found.
- The own checks on the final database: `xcheck`, `metrics` and `scan-sim`
  pass, and `power` fails on the quarter ratio. `make checks-bad` ran on the
  same database, and each check rejected its bad input.
