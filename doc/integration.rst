Manihiki-SGA integration notes
==============================

``sga`` is a flat hard macro on ASAP7 with eight SRAM macros inside. The chip
places sixteen copies beside its chaining engines and joins them on one
configuration ring. Each copy takes jobs and graph windows on its west edge,
returns results on its east edge and has the ring and scan ports on its south
edge. Power comes in from the top on M9, and a third of the M7 tracks is left
free for the chip's buses. The ports and their rules are in the interface
document, and the units behind them in the specification.

Every figure below names the run that made it. Release 1.2 (commit
aa0144a) is made from the final database of run r28, which a clean checkout
built from synthesis, and its recorded sign-off is run r29. Figures that
name runs r19 to r24 come from releases 1.0 and 1.1 and were not measured
again where the change of release 1.2 leaves them (the outline, the pins,
the grid and the bus tracks). The floorplan keeps RTL freeze's outline, and
``sga.lef`` of run r28 equals that of release 1.1, so the pin tables below
still hold. The project's own checks ran on the same database.

Outline and pins
----------------

The die is 239.652 um wide and 172.8 um high (41,411.9 um2), with the core
inset by 2.16 um on every side (run r19). All 384 signal pins sit on the die
edge, on M4 on the west and east edges (0.084 by 0.024 um) and on M5 on the
south edge (0.024 by 0.084 um). Inside a port the pins stand 0.192 um apart
in bit order, bit 0 lowest, and the ready and valid pins follow the data.
Each group below runs upwards on the west and east edges and eastwards on
the south edge.

.. list-table:: Signal pins, centres in um from the lower left corner of the die (run r15)
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Position
   * - ``job_data[0]`` to ``job_data[127]``, ``job_ready``, ``job_valid``
     - west
     - M4
     - y = 107.436 to 132.204
   * - ``clk``
     - west
     - M4
     - y = 88.236
   * - ``rst_n``
     - west
     - M4
     - y = 86.316
   * - ``graph_data[0]`` to ``graph_data[127]``, ``graph_ready``,
       ``graph_valid``
     - west
     - M4
     - y = 57.516 to 82.284
   * - ``result_data[0]`` to ``result_data[63]``, ``result_ready``,
       ``result_valid``
     - east
     - M4
     - y = 91.500 to 103.980
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_data[0]`` to ``[15]``,
       ``ring_in_valid``, ``ring_out_data[0]`` to ``[15]``,
       ``ring_out_valid``
     - south
     - M5
     - x = 32.172 to 38.892, in that order
   * - ``scan_in[0]``, ``scan_in[8]``, ``scan_mode``
     - south
     - M5
     - x = 2.028, 2.220, 2.412
   * - ``scan_en``, ``scan_out[8]``
     - south
     - M5
     - x = 44.844, 45.036
   * - ``scan_out[0]``
     - south
     - M5
     - x = 27.948
   * - ``scan_in[k]`` and ``scan_out[k]``, k = 1 to 7
     - south
     - M5
     - in the k-th eighth of the edge (29.96 um each): 31.980 and 57.900,
       61.932 and 87.852, 91.884 and 117.804, 122.028 and 121.836,
       151.980 and 151.788, 181.932 and 181.740, 212.076 and 211.884

We read the pins from the final database of run r15 in an OpenROAD session
(``read_db``, then the boxes of every port's pins, their layer and the die
edge that they touch). No pin has moved since run r12, because the rebuilds of
runs r15 and r19 started after placement. The pins of ``sga.lef`` of run r15
have exactly the same boxes, supply pins included. The pins of run r19 were
not read back in the same way, but its views session reports the same 386
pins. The macros are at fixed places in the
floorplan given in the specification.

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` are the block's only supplies, at 0.7 V at TT. Each has
11 pins on M9, straps 1.6 um wide that run north to south from
y = 2.151 um to 170.649 um at a pitch of 21.6 um. ``VSS`` straps start at
x = 4.56 um and ``VDD`` straps at x = 7.76 um (left edges, run r15, the same
as in run r12, and not rebuilt since).

Static IR drop was measured in sign-off run r24 with every strap as an ideal
source and the sustained workload's activity at TT. Sign-off counts each
SRAM at its Liberty power plus the specification's 4 mW (see Power), so the
drop is taken at 85.3 mW in all. Run r19 of release 1.0 gave the same two
figures at 86.3 mW. The chip's grid must connect to all 22
straps.

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop
     - Worst place
   * - ``VDD``
     - 1.28% (8.93 mV)
     - column store of group 2, (130.1, 153.9) um
   * - ``VSS``
     - 1.74% (12.2 mV)
     - column store of group 4, (188.2, 153.6) um

The chip's own drop down to the M9 pins comes on top of these. If the chip
holds the sum to the specification's 2% per rail, its grid may lose no more
than 0.72% on ``VDD`` and 0.26% on ``VSS`` at the block. The SRAM power views
are typical only, so both figures are estimates. Because the SRAMs are
counted at both their Liberty figure and the 4 mW allowance, the block's
share is on the high side.

Bus tracks on M7
----------------

M7 runs north to south on a 64 nm track pitch, with 3,745 tracks across the
block from x = 0.016 um. The block obstructs 20 tracks in every 60 over its
whole height, so the chip can run buses north to south across it in those
stripes. In the database of run r19 there are 63 stripes, as in runs r12
and r15.
Stripe k (k = 0 to 61) spans x = 1.264 + 3.84k um to 2.544 + 3.84k um, and
the last spans x = 239.344 um to the east edge with 5 tracks. Together they
hold 1,245 of the 3,745 tracks (33.2%).

``sga.lef`` leaves each stripe open on M7, widened by the layer's 32 nm
spacing on either side (x = 1.232 + 3.84k um to 2.576 + 3.84k um, and the
last from x = 239.312 um), because the block's router kept its own wires
that far from the blockage. Every other part of M7 is obstructed.

The free tracks between stripes carry the block's own M7 signal wires
(1,108.9 um in all, sign-off run r19) and its M7 supply straps (pairs of
0.288 um, ``VSS`` from x = 3.344 um and ``VDD`` from x = 3.728 um, every
7.68 um). A scan of the routed DEF of run r15 found no M7 signal centreline
inside a stripe. The scan was not repeated on run r19, whose routing was
redone, and the stripes are kept clear by the routing blockage alone. M8 carries horizontal supply straps and M9 the supply pins,
so neither is free for the chip.

Clocks and port budgets
-----------------------

.. list-table:: Clocks (latency at the clock pins, final database of run r23)
   :header-rows: 1

   * - Clock
     - Period
     - Mean latency SS
     - Mean latency FF
     - Range SS
     - Range FF
     - Pin capacitance
   * - ``clk``
     - 1.176 ns functional, 10 ns in scan shift
     - 530.2 ps
     - 294.2 ps
     - 373.3 to 664.9 ps
     - 207.1 to 356.9 ps
     - 19.0 fF
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 172.0 ps
     - 93.9 ps
     - 153.9 to 191.9 ps
     - 84.1 to 108.3 ps
     - 7.5 fF

The mean latency of ``clk`` is the mean over all 19,369 registers of
``make clock-report``, and that of ``ring_clk`` the finishing stage's
``RESULT`` line. The finishing stage and sign-off run r24 give the same
means. The ranges are the rising-edge figures of ``report_clock_latency`` in
the finishing stage's clock report. The earliest ``clk`` pins are the SRAMs',
which lead on purpose, and the latest is a register of the node sequencer
(``u_array.u_seq.age[1][2]_reg`` at SS).
The pin capacitance is that of the SS timing model. The block was closed with
35 ps of setup and 8 ps of hold uncertainty on ``clk`` and 300 ps on
``ring_clk``.

Every port budget counts from the mean clock arrival at the block's
registers, not from the clock pin. An input may arrive up to its budget
after that edge and may change as soon as the edge has passed (minimum delay
0). An output leaves its budget for the chip's path to the next edge. The
block's side was timed with a ``BUFx2_ASAP7_75t_R`` driving each input and
5 fF on each output.

.. list-table:: Port budgets, from the specification's targets
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``job_valid``, ``job_data``, ``job_ready``
     - ``clk``
     - 470 ps
   * - ``graph_valid``, ``graph_data``, ``graph_ready``
     - ``clk``
     - 590 ps
   * - ``result_valid``, ``result_data``, ``result_ready``
     - ``clk``
     - 530 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 470 ps functional, 4 ns in scan shift
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - 4 ns

The chip should balance its own registers on these ports to the block's mean
latency, since the block's port registers are held within 58.8 ps of that
mean (5% of the period). In sign-off run r29 all 342 port registers of
``clk`` are within it, with 54.3 ps at SS, 39.5 ps at TT and 30.1 ps at FF.
The worst at SS is a job entry bit behind its gate
(``u_job_queue.entry0[80]_reg``, 583.6 ps against the mean of 529.2 ps),
so the margin is 4.5 ps (9.3 ps in release 1.1). The routed clock ECO hung
that gate one stage earlier on its delay chain (run r28). The clock tree stage aims
at the same 342 registers as sign-off, the scan chains' end flops and the
reset synchronisers' flops among them. The reset pins are
asynchronous and have no budget. Inside the block each reaches the clear of
its own synchroniser within one ``clk`` period. Through their synchronisers
the pins also reach ``job_ready``, ``graph_ready`` and ``result_valid``
(``rst_n``) and ``ring_out_valid`` (``ring_rst_n``), which fall without a
clock edge. That path is not timed and the timing models carry no arc for
it, so a partner that stays out of reset keeps its own valid or ready low
while the pin falls, and the sixteen copies share one ``ring_rst_n``.

Resets
------

``rst_n`` resets the compute domain and ``ring_rst_n`` the ring domain. Each
is asserted at once and released two edges of its own clock after the pin
rises. ``job_ready``, ``graph_ready``, ``result_valid`` and
``ring_out_valid`` fall as soon as their domain's pin falls, so no port takes
a transfer while its logic is in reset. That fall comes at no clock edge and
is not timed, and Clocks and port budgets gives what the partner must do.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
     - After release
   * - ``rst_n``
     - Queued and running jobs and unread results are dropped, and the
       graph window and the working set are marked invalid. Both memories
       keep their contents. The ring keeps its staged and committed scores.
     - ``graph_ready`` rises first. ``job_ready`` rises only after the
       compute side has fetched the committed set over the ring, so
       ``ring_clk`` must run and ``ring_rst_n`` be high. A job sent before
       the next complete window load returns error 6.
   * - ``ring_rst_n``
     - Staged and committed scores return to their reset values, and
       pending, refused and any handshake under way are cleared. Flits in
       transit are dropped. Jobs and the working set carry on.
     - Flits at the first two ``ring_clk`` edges after release are dropped,
       and the third is taken.

The exact edge counts are in the specification. The chip should wait for the
readies rather than count cycles.

Configuration ring
------------------

The sixteen copies form one ring, with ``ring_out`` of one copy driving
``ring_in`` of the next. A copy holds each flit for one ``ring_clk`` cycle
and is addressed by hop count, so the n-th copy after the ring controller,
counting from 0, is reached with hop count n. A read response travels on
unchanged to the end of the ring. Scores are set in three steps and then
confirmed, shown here for copy 3 with the reset values (match 2, mismatch 4,
open 4, extend 2):

.. list-table::
   :header-rows: 1

   * - Step
     - Flit
     - Effect
   * - write register 0
     - ``16'h3042``
     - stages mismatch 4 and match 2
   * - write register 1
     - ``16'h3124``
     - stages extend 2 and open 4
   * - commit
     - ``16'h3800``
     - moves the staged set to the committed set and starts the handshake
       into ``clk``
   * - read register 2
     - ``16'h3600``
     - answers ``16'h0E0s``, where s holds refused (bit 2), pending (bit 1)
       and busy (bit 0)

The controller repeats the status read until busy and pending are both low.
A commit whose open plus extend exceeds 15 is refused, and the committed set
stays as it was.
A handshake takes about six ring cycles with an idle array. While the new set
waits for the jobs in the array to finish, ``job_ready`` is low, so a commit
under load stalls the job port for up to one array drain.

Scan
----

The block has nine chains, stitched by location after placement. Every flop
is an SDFH scan flop except the ten synchroniser stages.

.. list-table:: Chains of run r28 (``4_1_scan_chains.txt``, in the order after the clock tree)
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - ``scan_out``
   * - 0, 1, 2, 4, 5 and 6
     - ``clk``
     - 2,471 each
     - inverted
   * - 3 and 7
     - ``clk``
     - 2,472 each
     - as shifted in
   * - 8
     - ``ring_clk``
     - 68
     - as shifted in

SDFH has only an inverting output, so a chain of odd length returns its
pattern inverted. ``make scan-sim`` on the final database of run r28 shifted
100 bits through every chain (19,838 flops) with no mismatch. The clock
tree stage reorders each chain by leaf buffer, but every chain keeps its
flops.

In scan shift both clocks run at 100 MHz with ``scan_en`` high, which also
opens every clock gate. ``scan_mode`` drives no logic in the block and is
there for the chip's test controller. Both must be low in functional use.

Power
-----

Standard-cell power comes from the bench's three runs on the final netlist
of run r28, with zero-delay activity over each run's measurement window read
into OpenROAD at TT, on the SPEF of the routed database (``make power`` in
the own checks of run r29). The figures include the wire capacitance. The
SRAM figures rest on typical-only views and are estimates, and glitch power
is left out, because the simulation has no delays.

.. list-table:: Power at TT, run r29
   :header-rows: 1

   * - Load
     - Bench run
     - Standard cells
     - SRAMs
     - Total
     - Cells against full load
   * - full
     - ``workload``, back-to-back 24-base jobs
     - 20.66 mW
     - 32.66 mW
     - 53.33 mW
     - 100%
   * - quarter
     - ``quarter``, 8-base jobs at the same rate
     - 8.59 mW
     - 14.63 mW
     - 23.22 mW
     - 41.6%
   * - idle
     - ``idle``, no jobs
     - 1.12 mW
     - 5.61 mW
     - 6.72 mW
     - 5.4%

Sign-off's own power run of ``workload`` in run r29 gives 85.34 mW. It reads
the same measurement window of the bench (637.98 to 3055.84 ns), but runs
its own simulation and extraction, and it adds the specification's 4 mW to
the Liberty figure of each of the eight SRAMs, as its ``macro_mw`` setting
is added to each instance. Its standard cells come to 20.67 mW (sequential
5.43, combinational 7.70, clock 7.53), within 0.01 mW of ``make power``, and
its SRAMs to 64.67 mW, the Liberty figure of 32.67 mW plus the 32 mW that it
adds. For the chip's budget each SRAM should be counted once, either at its
Liberty estimate or at the specification's 4 mW, which come to 32.66 and
32.00 mW for the eight. The power targets are judged on ``make power``'s
standard-cell ratios, because they cover all three loads with one set-up over
the bench's windows. The quarter-load ratio misses its target of 40% (see
Sign-off status).

Timing models and hand-off files
--------------------------------

``make views`` builds the whole flow if needed and then writes the views
into ``build/sga/``, with an OpenROAD session for each corner of the
timing models and for each mode and corner of the constraints.
The timing models are written with ``write_timing_model`` from the routed
database, its extracted parasitics and the functional constraints, with the
clock tree's latency kept as the clock pins' tree paths.

.. list-table::
   :header-rows: 1

   * - File
     - Written by
     - Contents
   * - ``sga.lef``
     - ``flow/views.tcl``
     - abstract with the 384 signal pins on M4 and M5, ``VDD`` and ``VSS``
       on M9 (11 straps each), M1 to M6 and M8 obstructed over the outline
       and M7 obstructed except over the 63 bus stripes
   * - ``sga_SS.lib``
     - ``flow/views.tcl``
     - timing model at SS, 0.63 V and 100 C, functional mode
   * - ``sga_FF.lib``
     - ``flow/views.tcl``
     - timing model at FF, 0.77 V and 0 C, functional mode
   * - ``sga_func_SS.sdc``, ``sga_func_FF.sdc``, ``sga_shift_SS.sdc``,
       ``sga_shift_FF.sdc``
     - ``flow/handoff_sdc.tcl``
     - stand-alone constraints of each mode at each corner, with
       propagated clocks and every port delay written as a number
   * - ``6_final.v``
     - finishing stage
     - netlist without fill, taps and end caps
   * - ``6_final.spef``
     - finishing stage
     - parasitics of the final database
   * - ``6_final.gds``
     - KLayout, from ``6_final.def``
     - layout, with the SRAMs as empty cells

The stand-alone constraints are for timing the block's netlist with its SPEF
outside this flow. The project's own files in ``constraints/`` place the
port delays through the sign-off command's ``sdc.tcl``, which the chip does
not have. ``flow/handoff_sdc.tcl`` reads them on the routed database, takes
the register nearest each clock's mean arrival as in sign-off, and adds that
register's early and late arrival into every ``-min`` and ``-max`` delay,
given with ``-network_latency_included``. The header of each file names the
reference registers and their arrivals (for ``func`` at SS in run r19,
``clk`` 522.2 and 604.5 ps, ``ring_clk`` 150.0 and 177.5 ps). Every exception is carried
over with its reason.

``make view-check`` reads the views back together: the LEF against the
netlist (pins, directions, supply pins, layers and obstructions), each
Liberty model in OpenSTA (ports, arcs and clocks) and each SDC against the
netlist. In run r24 every item passed. The LEF, the two Liberty models and
the four SDC files of the release are also kept in ``views/``, and sign-off's
``rebuilt`` check compares them with those built (7 of 7 in run r24).

There is no TT model and no model of the scan shift mode. In the sessions
that wrote the views of run r23, the SS view met setup with 23.6 ps and hold
with 14.6 ps, and the FF view met setup with 304.2 ps and hold with 2.9 ps,
the same figures as sign-off. Release 1.0's FF session had reported -1.0 ps
of hold: it held the ports' driving cells back while the model was written,
as it still does, and reported its slack from that session, in which every
port edge was ideal. The slack is now reported after the constraints are
read again whole. The models themselves did not change.

Graph windows
-------------

The graph builder, in the chip's software, writes each window as the
interface's node-table words and base words. From release 1.2 it also gives
every node a column slot and names predecessors by slot. One pass over the
window in index order does it. First note each node's last lister, the
highest-index node that lists it. Then, at each node *n*, free the slots of
the predecessors whose last lister is *n*, give *n* the lowest free slot, and
keep that slot taken if some later node lists *n*. A window that runs out of
the 128 slots must be split. For example, a branch of 200 one-base nodes
beside one reference node takes two slots, whatever its length, while a
window in which 129 ended nodes wait at once for their last lister cannot
fit.

The builder must also split nodes with more than four predecessors or more
than 4,095 bases, keep a window within 256 nodes and 8,192 bases, and, after
a partial load, keep the slot rules true for the whole table as it stands.

Known limits
------------

.. list-table::
   :header-rows: 1

   * - Limit
     - Reason
   * - The graph builder gives every node a column slot and names each
       predecessor by its slot. At most 128 nodes of a window may be live at
       once (interface, Graph window), so a window with more must be split.
       Predecessors may lie at any distance.
     - The eight column stores hold 128 last columns each, and the block
       keeps no map from node to slot. The count is over the window, not
       the job, so a window may need a split where no job on it needs 128
       slots.
   * - A slot that breaks the rules is not detected. It changes the score,
       node and offset of the jobs that meet it, never their error code or
       the number and order of results.
     - The block resolves a slot to its newest holder in the job and has no
       record of lifetimes.
   * - A query has at most 24 bases, or the job returns error 1.
       ``job_data[63:48]`` is not read.
     - The array has one row for each query base, and 24 rows were built
       to stay nearest the planned size.
   * - A node has at most four predecessors (error 4) and at least one base
       (error 3).
     - The merge takes four predecessors, and the graph builder splits any
       node with more.
   * - A window holds at most 256 nodes and 8,192 bases.
     - Node table and base memory are one 256 x 64 macro each.
   * - A window load waits until every started job has issued its bases,
       and no job starts during a load.
     - The loader and the sequencer share the table memories' ports.
   * - After a compute reset the window must be loaded again.
     - The window is marked invalid, although the memories keep their
       contents.
   * - A commit closes the job port until the jobs in the array finish.
     - Every job runs with one set of scores.
   * - The comment above the reset constraints in ``constraints/`` and in
       the four hand-off constraint files says that each reset pin reaches
       only its own synchroniser.
     - The pins also reach four outputs (Clocks and port budgets). The
       comment is an input of every layout stage and is copied into the
       hand-off files, so it is corrected when the layout and the views are
       next rebuilt.
   * - The SRAMs have no layout in ``6_final.gds``, and their timing and
       power are estimates.
     - The kit's SRAM macros have abstracts and typical-only Liberty views.
   * - DRC was judged on 87 of the 432 windows, and LVS traced metal and
       vias only (run r24).
     - Sign-off runs the DRC deck on a sample of windows, and the kit has no
       LVS deck. A further 38,518 markers in 14 rules that stock blocks also
       break were not judged.

Sign-off status
---------------

The block is not signed off. Sign-off run r29 of the final database ended
SIGNOFF PASS with 29 checks passed and the lock judged. Setup slack is
28.0 ps at SS in ``func`` (990.3 ps in ``shift``) and hold slack 6.4 ps at
FF in both modes. Clock slew at TT is 46.7 ps, data slew at SS 318.6 ps
against 320 ps, and DRC, LVS and routing are clean.

Of the project's own checks on the same database, ``xcheck``, ``metrics``
(99.0% of the flops behind clock gates, 0.15% SLVT cells) and ``scan-sim``
pass, and so does ``view-check``. ``power`` fails on the quarter ratio alone, and the
idle ratio is met at 5.4%. These items stay open in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Measured
     - Run
   * - Quarter-load standard-cell power
     - at most 40% of full load
     - 41.6% (8.59 of 20.66 mW), after 55.4%, 45.8%, 45.1% and 41.1% in runs
       r11, r14, r17 and r21
     - r29
   * - Starting utilization
     - 52% with one point either way
     - 53.39% of the locked outline
     - r28
   * - Cells as placed
     - about 53,000
     - 149,538 (2.8 times)
     - r28

Release 1.1 (commit 56c6d64, runs r23 to r25) ended SIGNOFF OPEN on its
mutant score, with the quarter ratio at 41.1%.
Release 1.0 (commit de344ab, run r19) ended SIGNOFF PASS with clock slew at
49.0 ps, and its own power check failed on the quarter ratio at 45.1%.
