Design review
=============

The plan was reviewed before design work by readers who had no part in it,
and a second review of the plan followed while the RTL was written. Both
worked concrete cases through the plan. Each row gives the failing case, its
severity, the fix now in the specification (or the reason for none) and the
bench run or flow run that covers it. Bench runs are named
by their ``+test=`` argument, flow runs by their record in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A join with two old predecessors right after its allele needs two
       column-store reads. With the table read exactly five cycles ahead,
       its first base reaches row 0 one cycle late.
     - serious
     - The sequencer reads the node table up to eight cycles ahead and
       schedules column-store reads earliest deadline first. Each source is
       chosen against its actual read cycle, and the end-register window
       widens to match.
     - ``predecessors``, ``workload``
   * - R2
     - After three one-base alleles, the merge of their last columns would
       sit inside the PE loop.
     - serious
     - Older predecessors are merged a cycle early into X. E becomes a
       three-way maximum with masked own terms, and idle rows are held by
       their clock gate.
     - ``predecessors``; ``make budget-paths`` on the routed database, run
       r12 (loop +133.3 ps at SS on extracted parasitics)
   * - R3
     - A compute reset between two staged writes reloads a set that was never
       committed.
     - serious
     - Staged and committed sets in the ring domain. After a compute reset
       the compute domain asks for the committed set by the normal
       handshake.
     - ``resets``, ``config``, sign-off ``crossings`` (run r13)
   * - R4
     - A staged write or a ring reset during a long drain changes the set
       between request and acknowledge.
     - serious
     - The committed set is held while the handshake is busy. The compute
       domain copies it into a shadow, confirms the request three cycles later
       and applies it after the drain.
     - ``resets``, ``config``
   * - R5
     - A job and a first load beat transfer together, and the job runs on a
       half-written window.
     - serious
     - Registered readies, first and last beat flags, no job start while a
       load is open, same-cycle transfers ordered load first.
     - ``loads``, sign-off port budgets
   * - R6
     - A job of query length 0, or an empty node range, never completes and
       blocks every later result.
     - serious
     - The sequencer checks jobs and nodes, and a bad job returns a flagged
       result in its own place.
     - ``errors``
   * - R7
     - A gated flop misses its synchronous reset because its gate is shut
       during reset.
     - serious
     - Every clock gate opens while its domain's reset is asserted.
     - ``make xcheck`` (four-state Icarus run after reset); sign-off
       ``gatesim`` from random starts on both netlists (run r13)
   * - R8
     - The first floorplan left too little area per cell and channels under
       14 um beside the macros.
     - serious
     - Outline from the first synthesis at 52% utilization, channels over
       14 um.
     - run r05 and the floorplan check (channels of 34.8 um and more)
   * - R9
     - Drop at the planned bump landings exceeded 2%.
     - serious
     - The block is fed at its M9 pins like any hard macro, with M5 straps
       over every macro. The chip's drop to those pins comes on top.
     - sign-off ``ir`` at the sustained workload, run r13 (VDD 1.15%,
       VSS 1.57%, each SRAM at 4 mW)
   * - R10
     - Ring-domain hold at 300 ps uncertainty needs about 270 ps at each
       endpoint at FF.
     - serious
     - A small ring domain and hold repair with the kit's delay cells.
     - sign-off hold at FF in both modes, run r13: met with +7.3 ps, and
       the ring domain meets hold with 886 HB delay cells
   * - R11
     - The row-to-row path through F sets the clock.
     - minor
     - Budgeted with the loop. Row r reads copies of row r-1's H and F that
       its own gate clocks.
     - ``make budget-paths``, run r12 (row r-1 H to the copies +58.3 ps,
       copies to H +236.5 ps at SS)
   * - R12
     - Four result entries limit short job streams, and reordering made
       mixed lengths worse.
     - minor
     - Results travel down the array behind their job, in order, one per
       cycle.
     - ``mixed``
   * - R13
     - A flit in the first ring cycle after a ring reset is lost silently.
     - minor
     - The interface states the dropped cycles.
     - ``first_access``
   * - R14
     - The cell limit allows 1.5 times twice the estimate.
     - minor
     - None. The limit is the specification's, and the size is set by
       ``ROWS`` from the first synthesis.
     - placed cell count, run r05 and ``make metrics``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A window whose two ends are joined across 150 bubble nodes has only a
       few live columns, yet its join lies 151 nodes from its predecessor and
       returns an error.
     - serious
     - Not fixed. The column slot is the node index modulo 128, so the graph
       builder must keep every predecessor within 127 nodes. The limit is
       stated in the interface, and a longer edge returns error 5.
     - ``errors`` (the 128-back predecessor)
   * - S2
     - A second commit during a busy handshake never reaches the compute
       domain.
     - serious
     - A commit while busy is held with its values as pending and starts its
       own handshake once request and acknowledge are low. The latest commit
       wins.
     - ``config``
   * - S3
     - A compute reset during a graph load leaves the remaining beats and a
       half-written window undefined.
     - serious
     - After a compute reset the window is invalid until a complete load.
       Stray beats without the first flag are accepted and discarded, and a
       job meanwhile returns error 6.
     - ``loads``
   * - S4
     - Six result entries limit back-to-back jobs over short windows to about
       0.65 bases a cycle.
     - serious
     - The result buffer and its credits are sized for one-base jobs started
       every cycle.
     - ``mixed`` (sustained phase over windows of one to seven bases)

Review of the power changes
---------------------------

The changes of release 1.1 to the power structure (reads that stop at the
job's last row group, a result clock per group, and an issue line that moves
flags and a node-table index) were reviewed before they were built, by a
reader who had no part in them. The reader ran the changed RTL in lockstep
with release 1.0's on the bench's inputs and compared row 0's inputs, every
group's reads and results and every row's PE registers, cycle by cycle, for
jobs of 24, 1, 8 and 24 bases, alternating one- and 24-base jobs, tokens of
every error, a node with four predecessors and one base, resets in mid-job,
a job in the first cycle after reset, and a scan enable pulse. Outputs,
reads and results matched in every case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Row 0's predecessor sources came through the node table's 8-way
       select. The sources of a first base already lie on the worst path of
       release 1.0 (15.6 ps of slack at SS into row 0's partial merge), and
       the select, mapped alone, moved them 349 ps later.
     - serious
     - The sources are registered at stage 5 from the table, on first
       columns only, and the node's fields at stage 6, on a node's first
       column or token, so row 0 starts from registers as before.
     - sign-off setup at SS, run r22
   * - P2
     - Icarus stopped on a member select of an indexed array of structures
       (the base address read from the node table), so ``make xcheck`` could
       not compile the RTL.
     - serious
     - The entry is assigned to a structure first, and the member is taken
       from that.
     - ``make xcheck``
   * - P3
     - The specification still said that a result opens the group gate and
       that groups 2 to 5 open for reads and results at quarter load.
     - minor
     - Gating in the array, Result path and credits and Predecessor read path
       describe the read cut-off and the result clock.
     - the specification
   * - P4
     - A scan enable pulse of three cycles in mid-job, with no reset after
       it, returned a wrong tag and then hung with four jobs outstanding.
       Release 1.0 also went wrong, in other cycles.
     - minor
     - Not a fault of the change. The interface states that a shift
       corrupts the compute state and must be followed by a compute reset.
     - reader's scan-pulse runs (not in the bench)
