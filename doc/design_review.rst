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

Review of the column slots, first proposal
------------------------------------------

This proposal was replaced by slots that the graph builder assigns (the
specification's Column slots gives the reasons).

The column slots of release 1.2 were reviewed before their RTL by a reader
who had no part in them, working the cases below. Times are in row 0's frame
as in the specification: T is a node's first base at row 0, Z its last, R a
read cycle, and a slot is written at Z + 4k + 4 in group k. The area figures
come from a sketch of the allocator (slot map with its 256 entry gates, free
list, four lookups, returns, lowest-free encoder and the schedule stage's
slot registers) mapped with the flow's synthesis settings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Reference node R, branch B1 to B200, join J listing R and B200 (nodes
       0 to 201). R takes slot 0 and B1 slot 1. Each of B2 to B200 carries
       the flag for the one before and takes its slot 1, and J takes R's
       slot 0 and returns slot 1. At most two nodes are live. J reads R from
       slot 0 (201 back, so from the store) between T - 6 and T - 3, long
       after R's write, and B200 from its own registers. Holds.
     - none
     - None.
     - ``predecessors``, at 24 and 32 rows
   * - S2
     - Exactly 128 live, then 129. A job of 129 one-base nodes that no node
       lists fills slots 0 to 127 with nodes 0 to 127, and node 128, the
       job's last, finds no slot free and gets error 7. By the count, node
       128 becomes live at the same moment as the job ends, which by the
       rule for a last lister does not add to the count, so a model written
       from the count returns no error. With 130 nodes both agree on error 7
       at node 128.
     - minor
     - A job's last node never gets error 7. When no slot is free it writes
       its column to slot 0, which the job can no longer read, because every
       read of the job falls by T - 3 of its last node and that node's write
       follows its last base. The interface's error 7 reads "a node other
       than the job's last whose end would make 129 nodes live".
     - ``errors``, at 24 and 32 rows (129 and 130 unlisted nodes)
   * - S3
     - Window A, R listing A, B1 listing A, B2 listing B1, J listing R and
       B2, with the job from B1 to J. B1 carries the flag for A, which lies
       outside the job, and A's map entry is left from another job. Returning
       it could free a slot that a live node holds, but rule 1 looks only at
       predecessors inside the job, so B1 takes slot 0 from the free list. J
       ignores R, counts one predecessor and takes B2's slot. Holds.
     - none
     - None.
     - ``predecessors``, at 24 and 32 rows
   * - S4
     - A 1-base job over nodes 40 to 60, then a 24-base job over nodes 10
       to 60, back to back. The second job's first node takes slot 0 from
       an all-free list, and the job reads only map entries of nodes 10 to
       60 that it wrote itself. The first job writes group 0 only, at its
       own Z + 4, before the second job's first write. The second job writes
       every group before it reads there. Holds.
     - none
     - None.
     - ``mixed``, at 24 and 32 rows
   * - S5
     - Join n with flagged predecessors p (slot 3) and q (slot 5) takes slot
       3 in the cycle that frees it and returns slot 5, and n + 1 takes slot
       5 at its load. Both reads for n fall by T - 3 of n, and the writes of
       n and n + 1 at T + 4 of n or later. Within one load no slot is both
       returned and taken from the list, since rule 2 runs only when nothing
       is returned. Holds.
     - none
     - None.
     - ``predecessors``, at 24 and 32 rows
   * - S6
     - S, one-base alleles A1 to A4 listing S (A4 flagged), and J listing A1
       to A4, all flagged. Slots are S 0, A1 1, A2 2, A3 3 and A4 0. J takes
       slot 1 and returns 2, 3 and 0 in one cycle, and costs four cycles.
       With 8-base alleles J reads A1 to A3 from the store by T - 3, and
       the next writes to slots 0, 2 and 3 come after J's first base. Holds.
     - none
     - None.
     - ``predecessors``, at 24 and 32 rows
   * - S7
     - A compute reset with 60 slots taken, in mid-job. The free list and
       map are not needed after it. The next job's first node sets the list,
       and no job reads a map entry or a slot that it has not written.
       Holds.
     - none
     - None.
     - ``resets``, at 24 and 32 rows
   * - S8
     - A load between jobs leaves stale map entries and column words, which
       are never read. But a load may write only some node-table words. Node
       120 carries the flag for node 90, and a later load writes only word
       150, which now lists node 90 with its flag set. In a job from 90 to
       150, node 120 frees node 90's slot, node 121 takes it, and node 150
       reads node 121's column as node 90's. The score is wrong and no error
       is raised.
     - minor
     - The interface states that the flags must be exact over all 256
       node-table words as they stand after a load, so a load that adds a
       later lister must also rewrite the word that held the flag.
     - ``loads``, at 24 and 32 rows (a partial load that moves a last
       lister, with the flag rewritten)
   * - S9
     - A scan shift and then both resets leave the map and free list in any
       state, and the next job's first node sets the list (see S10). Holds.
       ``make scan-sim`` shifts with both resets high and runs no job, so
       it does not cover this. Sign-off's gate-level bench from three random
       starts and from all ones, on both netlists, does.
     - none
     - None.
     - ``resets``, at 24 and 32 rows, on both netlists from random starts
   * - S10
     - A 130-node job gets error 7 at node 128 and leaves no slot free. The
       plan sets the list to all free "at the job's first node" and also
       says the next job "starts with an empty free list". If the next
       job's first node takes its slot from the register before the set, it
       finds none free and also returns error 7.
     - minor
     - A job's first node takes slot 0 without reading the list, and the
       list becomes all free but slot 0 in the same cycle. "An empty free
       list" becomes "every slot free".
     - ``errors``, at 24 and 32 rows (a good job right after error 7)
   * - S11
     - A 128-node branch puts J 129 nodes after R. Release 1.1's decode keeps
       the distance to a predecessor in 7 bits, so 129 reads as 1, and J
       takes R from its own registers instead of the store.
     - serious
     - The specification states that the distance is the full 8-bit index
       difference for the source choice, the 16-back rule and error 5, and
       counts the four added bits in each node-queue entry.
     - ``predecessors``, at 24 and 32 rows (distances 127, 128, 129, 200
       and 255)
   * - S12
     - A flag set too early on predecessor p at two listers n1 < n2. n1
       takes p's slot, and n2 takes it again from the map while n1 holds it,
       so the hardware holds one slot fewer than a count over the flags and
       raises error 7 later than a model, or not at all. The plan says
       only that the score is wrong.
     - minor
     - The interface says that with flags that are not exact, the score,
       node, offset and error code are undefined, and exactly one result
       still returns in order with its tag.
     - ``errors``, at 24 and 32 rows (a double flag, checked for tag and
       order); ``random``, seeds 1 and 2, keep the flags exact
   * - S13
     - Slot reuse, across jobs and with reads at T - 6. Every read of p is
       for a node up to its last lister n and falls in T - 6 to T - 3 of
       that node, and the next holder of its slot writes at Z + 4k + 4 with
       Z at or after n's first base, at least seven cycles later in every
       group. A later job's writes follow an earlier job's in every group.
       Holds.
     - none
     - None.
     - ``predecessors`` and ``mixed``, at 24 and 32 rows
   * - S14
     - Read path and rate. The slots are looked up and given at the node's
       load, a cycle before step 1, and ride with the read into the queue,
       so the five steps and one base per cycle stand. The plan places the
       lookup "beside the checks", but the checks run at decode. The load
       cycle itself carries the lookups, returns and lowest-free encoder,
       which were not timed here. Holds.
     - none
     - None.
     - ``workload``, at 24 and 32 rows (``FIGURE bases_per_cycle``)
   * - S15
     - Duplicates and flags outside the job. A predecessor listed twice
       with both flags set is not returned twice, because its slot equals
       the node's own. Flags of predecessors outside the job or beyond the
       count are ignored, because only listed predecessors inside the job
       take part. Holds.
     - none
     - None.
     - ``predecessors``, at 24 and 32 rows
   * - S16
     - Error priority. A node with error 5 while 128 are live returns 5, by
       the interface's order, as long as a node with error 3, 4 or 5 takes
       and frees no slot. A later node with error 3 that is already queued
       is dropped behind a node with error 7. Holds.
     - none
     - None.
     - ``errors``, at 24 and 32 rows
   * - S17
     - Area. The allocator alone maps to 20,617 cells and 2,335 um2, with
       1,956 flops and 257 clock gates, and takes 2,478 um2 after the scan
       swap. With the slot in 24 column registers and in the issue line
       (about 230 flops) it adds about 2,570 um2, not 1,250 um2, so release
       1.2 starts at (17,829 + 3,090 + 2,570) / 39,649 = 59.2%, not 56%. The
       four lookups are about 16,000 of the cells. Even a decoded and-or
       form of about 1,500 cells per lookup gives about 1,600 um2 and 56.8%.
       The power line counts the map write and leaves out the lookups,
       whose selects change at every node.
     - serious
     - The cost paragraph gives the mapped figures (about 20,600 cells,
       2,600 um2, a start near 59%), and the 1.2 netlist is placed in the
       locked outline before RTL freeze. Release 1.1's final database is at
       58.4%, so about 65% is to be expected. The power line is estimated
       again from the mapped lookups at the workload's node rate.
     - CI's flow through global placement with its floorplan check
       (utilization), at 24 and 32 rows; ``make power``

Review of the column slots, builder-assigned slots
--------------------------------------------------

The slots that the graph builder assigns were reviewed before their RTL by a
reader who had no part in them, working the cases below with T, Z and R as in
the review of the first proposal.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Reference node R (node 0), branch B1 to B200 each listing the one
       before, join J (node 201) listing R and B200. With the lowest free
       slot R takes 0, B1 takes 1, and each of B2 to B200 takes slot 1 from
       the node before it, whose last lister it is. J finds slot 1 in history
       entry 0 (B200, distance 1, own registers). Slot 0 is in none of the 15
       entries, which all hold 1, but it is in the written set, so R is read
       from the store, where nothing has written slot 0 since R. Branches of
       127, 128 and 129 nodes put J 128, 129 and 130 nodes after R, which
       release 1.1 refused with error 5, and give the same lookups. Holds.
     - none
     - None.
     - ``predecessors``, at 24 and 32 rows (branches of 127, 128, 129 and
       200 nodes)
   * - B2
     - Nodes 0 to 127 of one base, each listed once by nodes 129 to 160, are
       all live at node 127's end, in slots 0 to 127. Node 128 lists none of
       them and no node lists it, so by the specification it is never live,
       the count stays at 128 and the window can be written. But node 128
       writes its last column at its end and no slot is free. Whatever slot
       it is given (0, say), node 129 resolves slot 0 to node 128 as the most
       recent holder and merges its column instead of node 0's, a wrong score
       on a window that the specification calls exact. With 129 listed nodes
       live the builder must split the window, but a job whose own range has
       129 live (node 128 listed by a node 161, job from 0 to 161) fits no
       window. Given a window that breaks the rules, the block still
       resolves every slot by its rule, so its result is fully defined, yet
       the interface says only that the scores are wrong.
     - serious
     - Every node is live at its own end, as the specification's "at a
       node's end the node becomes live" already says, and a node that no
       node lists stops being live at the next node's end, which may take
       its slot. The window limit counts it.
       The interface says that a job whose own range needs more than 128
       live nodes cannot be sent to the block. For a window that breaks the
       rules it says that the block aligns the graph given by its resolution
       rule, exactly as the model resolves it by slot, that score, node and
       offset may then differ from the intended graph's, and that the error
       code and one result for each job, in order, are unaffected.
     - ``predecessors``, at 24 and 32 rows (128 live with an unlisted node
       between, slots by the corrected count); ``errors``, at 24 and 32 rows
       (a window with 129 live and a slot given twice, against the model's
       resolution by slot)
   * - B3
     - Window S (slot 0), A1 listing S (slot 1), A2 listing A1 and taking
       its slot 1, B1 listing S and taking its slot 0, J listing A2 and B1,
       and a job from A2 to J. A2 is the job's first node, so A1
       is outside and A2 starts from the virtual left column. At B1 the set
       holds only slot 1, so S is ignored. J finds slot 0 in history entry 0
       (B1) and slot 1 in entry 1 (A2). B1 uses the slot of S, which is
       outside the job, later in the job, and J resolves it to B1. A node of
       the job could use slot 0 before B1 only by taking it while S is live,
       which a correct window never does. Holds.
     - none
     - None.
     - ``predecessors``, at 24 and 32 rows (jobs from A2 and from B1)
   * - B4
     - A 1-base job over nodes 10 to 60, then a 24-base job over nodes 40 to
       60. Node 39 (slot 9) is last listed by node 41, and node 50 later
       takes slot 9. At node 41, the second job's second node, the history
       holds node 40 and then nodes 60 to 47 of the first job, node 50's slot
       9 among them. The plan says that the history restarts at a job's first
       node, but it has no valid bits. If a hit in it counts as inside the
       job, slot 9 resolves to distance 12 and node 41 merges a stale column
       instead of ignoring node 39. Release 1.1 could not fail this way,
       since it compared indices with the job's first node. The stores are
       correct, because the first job writes group 0 only, before the second
       job's first write, and the second job reads only slots that it wrote.
     - minor
     - A predecessor is inside the job exactly when its slot is in the
       written set, and the history gives only the distance of its newest
       match. While a job has fewer than 15 nodes they all stand ahead of any
       stale entry, so a slot in the set always matches one of them first.
       The job's first node looks up against an empty set and loads the set
       with its own slot alone. No valid bits are needed.
     - ``mixed``, at 24 and 32 rows (this pair of jobs, and the reverse
       order)
   * - B5
     - P (slot 3) is last listed by N, which takes slot 3 at its end. N's own
       slot enters the history and the set at the end of its decode cycle, so
       N's lookup still resolves slot 3 to P. N's reads of P fall at R + 4k
       with R <= T - 3, and N writes slot 3 at Z + 4k + 4 with Z >= T. The
       next node that lists slot 3 resolves it to N. Holds.
     - none
     - None.
     - ``predecessors``, at 24 and 32 rows
   * - B6
     - S (slot 0), one-base alleles A1 to A4 listing S (slots 1, 2, 3 and 0,
       since A4 frees S), and J listing A1 to A4, whose last lister it is. J
       sees the history A4 0, A3 3, A2 2, A1 1, S 0, so slot 0 resolves to A4,
       the newest match, and not to S. A1 to A4 come from end register 0 and
       the recent, previous and own sources, J costs four cycles, takes slot
       0 and writes it at T + 4k + 4, because its bubbles follow its one
       base. With 8-base alleles A1 to A3 become reads, all done by T - 3.
       The nodes after J take slots 1 to 3 and write later still. Holds.
     - none
     - None.
     - ``predecessors``, at 24 and 32 rows
   * - B7
     - A compute reset in mid-job with the history full and 60 slots in the
       set. Neither has a reset value. The next job's first node loads the
       set with its own slot alone, and with the rule of B4 no stale history
       entry counts, so no job reads a slot that it has not written. Column
       writes in flight are dropped with the merge slices' valid flags, and
       the stale words are never read. Holds.
     - none
     - None.
     - ``resets``, at 24 and 32 rows
   * - B8
     - A load between jobs leaves the stores and the lookup state stale,
       which no job reads (B4, B7). A partial load: node 90 (slot 5) is last
       listed by node 120, and node 121 takes slot 5. A later load rewrites
       only word 150 to list slot 5, meaning node 90. In a job from 90 to
       150, node 150 resolves slot 5 to node 121 and merges its column as
       node 90's, a wrong score with no error. The interface states its rules
       for a window, but not that they hold again for the whole table after
       every load.
     - minor
     - The interface states that the slot rules hold for the node table as
       it stands after each load, so a load that makes a node live longer
       must also give new slots to the nodes that took its slot meanwhile
       (node 121 here) and rewrite the words that list them.
     - ``loads``, at 24 and 32 rows (this load with node 121 moved, and
       without, against the model's resolution by slot)
   * - B9
     - A scan shift, then both resets. The history, the set and the node
       queue hold any values, and B7 applies. ``make scan-sim`` shifts with
       both resets high and runs no job, so it does not cover this. Sign-off's
       gate-level bench from random starts on both netlists does, since a
       random start stands for any shifted state. Holds.
     - none
     - None.
     - sign-off ``gatesim`` from random starts, on both netlists
   * - B10
     - Predecessors at node-end distances 1 to 17, with one-base nodes
       between and with a 100-base node among them. Distances 1 to 15 are
       history entries 0 to 14 and feed the source choice as release 1.1's
       index difference did, since inside a job the two are equal. Up to 6
       the age of that node end chooses by cycles between the own, previous,
       recent and end-register sources, and 7 to 15 become reads that are
       placed by sequence number at the read. Distances 16 and 17 are in the
       set alone and read from the store, and a node 16 ends back ended at
       least 16 cycles before T, so by R - 10. With the 100-base node between,
       a distance of 2 saturates its age at 15 and becomes a read that finds
       the store. A predecessor listed twice resolves twice to the same node,
       counts twice in P as in release 1.1, and its reads merge by maximum.
       Holds.
     - none
     - None.
     - ``predecessors``, at 24 and 32 rows (distances 1 to 17, 127 to 129 and
       200, with 1-base and 100-base nodes between, and a duplicate);
       ``random``, seeds 1 and 2
   * - B11
     - Predecessor p in slot s, its last lister n and the next holder
       m >= n. Every read of p is for a node up to n and falls at R + 4k with
       R <= T - 3 of n in group k, and m writes s in group k at Z + 4k + 4
       with Z >= T of n, at least seven cycles later. The one-base J of B6,
       with three bubbles after its base, has exactly these seven. A later
       job's first write follows an earlier job's last write in every group.
       The claim holds for nodes that are listed. The unlisted node of B2 is
       the exception, and its fix covers it.
     - none
     - None.
     - ``predecessors`` and ``mixed``, at 24 and 32 rows
   * - B12
     - Area. A sketch of the history, the written set, the four lookups and
       the decode into a node-queue entry, mapped with the flow's synthesis
       settings, gives 3,169 cells and 373.5 um2, and release 1.1's decode
       checks mapped alike 615 cells and 68.3 um2, so the logic adds about
       2,300 cells and 231 um2. The added flops are the history (105), the
       set (128), 22 bits in each of the four queue entries and the schedule
       stage (110, a slot and a 4-bit distance per predecessor against the
       7-bit index difference, and the own slot), the slot in the issue line's
       node table and output register (63) and in every row's column
       register (168 at 24 rows), 574 in all, or 209 um2 as SDFHx1. That is
       about 440 um2, not 200 um2, and a start of (17,829 + 440 + 3,090) /
       39,649 = 53.9%. The plan's own 450 flops are 164 um2 before any logic.
       Even its 53.3% fails the floorplan check (52% plus or minus one point)
       on every landing, which the plan does not say, and the locked die goal
       leaves 88 um2 of growth.
     - serious
     - The cost paragraph gives the mapped figures. The slot reaches group
       k + 1 from group k's write-slot chain, whose store write at Z + 4k + 4
       falls in the cycle of group k + 1's first end, so only row 0's column
       carries it. That saves 161 flops and 59 um2 at 24 rows, and no slot
       bits clock with every column, for a start near 53.7%. The
       specification states that the floorplan check's starting utilization
       misses for ``sga`` from the first 1.2 netlist, and the miss is listed
       with its figure. ``sga32`` takes its outline from its own netlist at
       its RTL freeze.
     - CI's flow through global placement with its floorplan check (starting
       utilization), at 24 and 32 rows
   * - B13
     - Decode timing. In the same sketch, timed at SS with 5% derate, 35 ps
       uncertainty, no wires and the node-table macro's 218 ps clock to
       output, the path from the table word through the 15 comparators and
       the set's 128-to-1 select, the newest-match pick, the in-job count
       and the bubbles into the queue entry arrives at 563 ps (561 ps of
       slack). Release 1.1's subtraction and compare with 127, timed alike,
       arrive at 529 ps. The next node's lookup reads the history and the set
       from registers, and needs no bypass. Holds, on an abstract SRAM model
       and without wires, so the figures are estimates.
     - none
     - None.
     - sign-off setup at SS (the decode into the node queue)
