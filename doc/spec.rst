Manihiki-SGA specification
==========================

Manihiki-SGA aligns the read segment between two chained anchors to the
window of the pangenome graph that joins them. A job brings up to ``ROWS`` query
bases and a range of nodes in the loaded window. The block streams the
window's bases in topological order, one per cycle, through a linear systolic
array of ``ROWS`` processing elements (PEs), one for each query base, and
returns the best score in the query's last row with the node and offset where
it occurs. The chip carries sixteen copies beside its chaining engines, so
the block is built and signed off as one flat hard macro named ``sga``. The
surrounding pipeline and its 2-bit base packing are described in *PanGaea: A
Unified Memory-Efficient Accelerator for Pangenome Chaining and Alignment*,
sections 2.2 and 4.1. Our recurrence is plain affine-gap dynamic programming,
not their wavefront form.

The ports, word layouts, registers and ordering rules are in the interface
document. This page covers the recurrence, the units and their pipeline, the
clocks and resets, and the floorplan with its main sizes and margins.

Recurrence
----------

Row *r* holds query base q[r] and column *c* is one graph base g[c]. With
``sat`` clamping to -2048 and +2047 and *oe* = open + extend,

.. code-block:: text

   E[r][c] = max(sat(E[r][c-1] - extend), sat(H[r][c-1] - oe))
   F[r][c] = max(sat(F[r-1][c] - extend), sat(H[r-1][c] - oe))
   H[r][c] = max(sat(H[r-1][c-1] + s), E[r][c], F[r][c])

where s is +match on equal bases and -mismatch otherwise. The query is
aligned end to end and the graph ends are free:

* The virtual row above row 0 has H = 0 and F = -2048, so an alignment may
  start at any column.
* A column whose node has no predecessor inside the job takes a virtual left
  column with H[r] = sat(-(open + (r + 1) extend)) and E[r] = -2048.
* At a node's first base, H[r][c-1], E[r][c-1] and H[r-1][c-1] are each the
  maximum over the node's predecessors of that predecessor's last column.
  Since max distributes over the recurrence, merging before the update is
  exact.
* The result is the largest H in row (length - 1) over the job's columns,
  the earliest column winning a tie.

The column store keeps H and the gap state d = min(H - E, 15) for each row,
never E itself. Note that H >= E always, so d is never negative. When d is
below 15, E = H - d exactly. When d saturates, the true E lies at least 15
below H, and so does the value read back, H - 15. Both then lose to
H - oe in the next column because oe <= 15, so the stored form gives the same
result. A merge over several predecessors keeps this property, since a
saturated predecessor's term also loses to its own H - oe.

For example, with match 2, mismatch 4, open 4 and extend 2 (the reset
values), a 10-base gap costs 4 + 10 x 2 = 24, and a row whose H is 40 and
whose E is -2048 stores d = 15.

Units
-----

The data flows west to east. Jobs and graph windows enter on the west edge,
the array runs from west to east in row groups of four rows, and results
leave on the east edge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Job
   * - Job queue
     - ``u_job_queue``
     - two-entry buffer on the job port
   * - Graph loader
     - ``u_graph_loader``
     - writes load beats into the node table and base memory, and owns both
       memory ports
   * - Node table, base memory
     - ``u_node_table``, ``u_base_mem``
     - one 256 x 64 single-port macro each
   * - Node sequencer
     - ``u_array.u_seq``
     - checks jobs, reads the node table ahead, fetches bases, schedules
       column-store reads and issues one base per cycle
   * - Row group *k*
     - ``u_array.g_group[k].u_group``
     - four rows with their PEs, the merge slice and the column macro
       (``u_col_ram``, 128 x 64, two ports)
   * - Result unit
     - ``u_result_unit``
     - buffer of ``RESULT_DEPTH`` results and the result port
   * - Configuration
     - ``u_config``
     - ring node on ``ring_clk``, staged, committed and pending sets, the
       handshake into ``clk``, the shadow and the working set

``ROWS`` is 24 in this build (see Sizes and margins). The array takes any
multiple of four from 24 to 32, with one column macro for every four rows.

Compute core
------------

Columns (graph bases), predecessor reads and results all move down the array
one row per cycle, so every row sees the same schedule, delayed by its own
index. Times below are given in the frame of row 0: a column that row 0
computes at cycle T is computed by row r at T + r, and a read or write that
group 0 makes at cycle t is made by group k at t + 4k.

Node schedule and cost
~~~~~~~~~~~~~~~~~~~~~~

The sequencer reads one node-table word per cycle, checks it and queues the
decoded node. A schedule stage then turns each node into its issue cycles:
first its L bases, one per cycle, then P - L bubbles when the node has more
predecessors inside the job (P) than bases. A node therefore costs max(L, P)
cycles, and the first base of a job follows the last cycle of the previous
job with no gap. Predecessors outside the job are ignored and are not
counted in P.

The schedule is made eight cycles before a column reaches row 0. For a job's
first node, which never has a predecessor inside the job, the path from the
job transfer to row 0 is as below. Cycle t begins with the ``clk`` edge on
which the job transfers.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - t
     - job taken, node-table read of the first node
   * - t + 1
     - node decode and checks, written to the node queue
   * - t + 2
     - node loaded into the schedule stage
   * - t + 3
     - first base scheduled (predecessor sources decided, reads queued)
   * - t + 4 to t + 9
     - issue line, with the base word read at t + 7 and the base picked at t + 8
   * - t + 10
     - row 0 input stage (diagonal term and X)
   * - t + 11
     - row 0 computes the column

The sequencer keeps the query and length of up to eleven jobs between
transfer and the issue of their last column, which covers one-base jobs at
one per cycle.

The issue line moves only what changes from one column to the next: the
live, compute, first and last flags and a 3-bit index into a node table of
eight entries. The schedule writes a node's shared fields (node, error,
sequence number, the job's first and last node flags, base address and
predecessor sources) into the table once, at the node's first column or
token. Stage 4 counts the base address on from the node's first column, so
the base word is read at t + 7 as before, and stage 6 counts the offset.
Row 0 gets the column rebuilt from the last stage's flags and its table
entry, and the sources one stage earlier. Eight entries are enough because
a node takes at least one column, so the seven stages and the column being
scheduled hold at most eight nodes, and an entry is written again only after
the last column of its node has left the line. At the full job rate the line
clocks 68 flops a cycle besides its 14 flags, against 381 before.

Predecessor read path
~~~~~~~~~~~~~~~~~~~~~

For a predecessor read from the column store, the chain from the schedule
to row 0 is five registered steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
     - Action
   * - 1
     - T - 8
     - node's first base scheduled, source chosen, read queued
   * - 2
     - R - 1
     - read picked, earliest deadline first, into the read register
   * - 3
     - R
     - column macro read in group 0
   * - 4
     - R + 1
     - lane merge into the node's entry
   * - 5
     - T - 1
     - row 0 input stage takes the entry into X
   * -
     - T
     - row 0 computes the node's first base

A read carries the row group of its job's last row, taken from the job
length at the transfer, and a group passes a read on to the group below
only when the job has rows there. With 8-base queries, reads stop after
group 1.

The read cycle R lies between T - 6 and T - 3. Each lane keeps four entries,
picked by T modulo four, because at most four nodes have reads in flight in
one lane at a time. The first read of a node overwrites its entry and later
ones keep the maximum.

Read scheduling
~~~~~~~~~~~~~~~

Each read is released at T - 6 and due at T - 3, and the read register serves
reads in node order, which is deadline order. This is always in time. Take
any node n and the nodes after it up to some node b. Their reads that must be
done by n's deadline are at most the reads of n + 1 to b minus the cycles
between the two deadlines. Because a node's bubbles follow its bases,
consecutive deadlines are exactly one node cost apart, and each node has at
most as many reads as its cost. The excess is then at most the reads of node
b minus the cost of node n, that is 4 - 1 = 3. Node n itself has at most its
cost in reads, so at most four reads are due by its deadline, and the
earliest of them falls at T - 6. A window shorter than four cycles fails for
a one-base node followed by a node with four reads.

Placing the bubbles before the bases instead, so that a node waits for its
own reads, breaks this bound. In one of our random graphs a run of six nodes
with 4, 3, 4, 1, 3 and 2 reads, most of them one base long, needed 17 reads
in the 16 cycles from the first node's release to the last node's deadline.

Predecessor sources
~~~~~~~~~~~~~~~~~~~

A node's last column is in a row's H and E registers one cycle after the row
computes it, in that row's end registers one cycle later, and in the column
macro only once the merge slice has gathered the four rows. Row 4k computes
the last column at Z + 4k, row 4k + 3 holds it at Z + 4k + 4, and the word is
written at Z + 4k + 4, so a read finds it from Z + 5 on in group-0 time. With
Δ the number of cycles between a predecessor's last base and its node's first
base, the sources are:

.. list-table::
   :header-rows: 1

   * - Δ
     - Source
     - Merged
   * - 1
     - the PE's own H and E (the immediately preceding node)
     - in the PE, through the own-term mask
   * - 2
     - the PE's own H and E
     - in the input stage, one cycle before the PE
   * - 3
     - the PE's own H and E
     - into the partial register, two cycles before the PE
   * - 4 to 6
     - end register 0, 1 or 2, counting the node ends after the predecessor
       and at least four cycles before the first base
     - into a partial register, two cycles before the PE
   * - 7 or more
     - column macro when it ended at R - 5 or earlier, else end register i,
       where i counts the node ends after it and before R
     - in the merge slice, at read cycle R

Each row's end registers hold the X and H of its last four node ends, where
X = max(E - extend, H - open - extend), shifted at every node end. Four are
enough: a read finds a predecessor that is not yet in the macro among the
ends from R - 4 to R - 1, and the partial merge finds one among the ends from
T - 6 to T - 4. A predecessor comes from an end register when it ended 4 to
10 cycles before its node (10 for a read at T - 6 of a node that ended at
T - 10).

The sequencer sends each first base's sources (the own-term mask, the
previous, recent, end-register and merge-slice flags, the entry as one-hot
and the boundary flag) down the rows in their own word, one cycle ahead of
the column. Row r registers that word at T + r - 2, so its input stage reads
only its own registers and never the column register of row r - 1. In the
same cycle the row forms the partial register: the three end registers are
ordered pairwise, and the own X of a predecessor three cycles back joins them
last through a plain maximum.

The input stage, at T + r - 1, takes the larger of the partial register and
the merge-slice entry (or the virtual left column at a boundary) through a
plain maximum. The own terms of a predecessor two cycles back arrive last,
so E - extend and H - open - extend are ordered against that result with the
three-input sum, as in the PE, and the winner is picked. The H side uses
plain maxima throughout, because the own H is a register. The merged H of
row r goes to row r + 1, whose diagonal term at the node's first base is
max(own H[r][c-1], merged H[r]) + s. Both sums are formed while the two
registers are compared. Row 0's diagonal always uses the virtual row above,
H = 0.

Each row keeps its own copy of match, mismatch, open, extend, open + extend
and its virtual left column, and each merge lane its own copy of open, extend
and open + extend. They load once after each change of the working set, as
soon as no job is in the array, so none of these registers fans out beyond
its row or lane, and no timing exception is needed.

PE loop
~~~~~~~

The PE holds H and E and receives, from its input stage, the diagonal term
D, the merged X and the own-term mask, and, from row r - 1, copies of that
row's H and F clocked by its own gate. E is the largest of E - extend,
H - open - extend and X, and H the largest of those two own terms, D, X,
F - extend and H(r-1) - open - extend. Every pair of these candidates is
ordered straight from the registers with a three-input sum that folds in the
constant (for example, E - extend is ahead of H - open - extend when
E - H + open >= 0), and the result is picked one-hot from the saturated
terms. Saturation keeps the order, so the pick is exact. This keeps one
comparison between the registers and the mux, so the loop and the path from
row r - 1 have the same depth.

A mapping of one row group (group 3) with the flow's synthesis settings,
timed at SS with 5% derate, 35 ps uncertainty, 0.8 fF of wire for each fanout
pin, 150 ps for inputs from the neighbouring rows and ideal clocks, gives
these worst slacks at 1,176 ps:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
   * - PE, H
     - 195
   * - PE, E
     - 264
   * - copies of row r - 1
     - 197
   * - input stage, X
     - 171
   * - input stage, diagonal term
     - 184
   * - input stage, merged H
     - 205
   * - partial register
     - 141
   * - merge slice entry, from the macro read data
     - 132
   * - end registers
     - 439

The mapper sizes every path to the period, so these figures move by about
150 ps between mapping runs. They are estimates, and wires of the placed
slice come on top.

Column slots
~~~~~~~~~~~~

Release 1.1 wrote a node's last column to slot ``node mod 128``, so a
predecessor could lie at most 127 nodes back. A long bubble in a pangenome
graph breaks that: a branch of 200 short nodes beside one reference node
joins the reference node to a node 201 places later, while at most three
nodes are live at any time. From release 1.2 the graph builder gives every
node a slot in its node-table word and names each predecessor by its slot,
so the column stores hold the last column of any 128 live nodes, at any
distance.

Liveness is counted in node order over the window. A node is live from its
end until the last node of the window that lists it as a predecessor has
ended. A node that no node lists is live only at its own end, while its
column is written. At a node's end the node
becomes live and the predecessors whose last lister it is stop being live,
at the same moment, so the node may take one of their slots. The graph
builder walks the window in index order and gives each node a slot that no
live node holds (the lowest such slot, for example). A window in which more
than 128 nodes would be live at some node's end cannot be written and must
be split by the builder. Because a job's nodes are a range of the window,
the count over the window bounds the count of every job on it, and every
job on a window that could be written is aligned exactly. The rules hold
for the node table as it stands after each load, so a partial load that
lets a node live longer must also move the nodes that took its slot in the
meantime.

The block resolves a predecessor slot *s* of node *n* to the most recent
node before *n*, inside the job, whose own slot is *s*. If no node of the job
before *n* has slot *s*, the predecessor lies before the job's first node and
is ignored, as in release 1.1. For a correct window the most recent holder
of *s* is the listed predecessor, since no node takes a slot while its holder
is live. The block cannot check that. A window that breaks the rules is
still aligned by this resolution, exactly as the model resolves it, with
one result for each job in order, so a wrong slot changes only the score,
node and offset of the jobs that meet it.

The node decode does the lookup, in node order, one cycle after the table
read, where release 1.1 subtracted indices. It keeps the own slots of the
last 15 decoded nodes and a 128-bit set of the slots that the job has
written. A predecessor is inside the job exactly when its slot is in the
set. Its distance in node ends, which the source choice needs (Predecessor
sources), is then the position of the newest match among the last 15 (1 to
15), and with no match it is 16 or more and the predecessor is read from the
column store. Entries left in the history from the previous job are older
than every node of this one, so the newest match is always the job's own.
The set restarts at each job's first node, which looks up against an empty
set, so a compute reset, a new window or the next job needs no clearing.
The read of a predecessor uses the slot from the table word directly. The
node's own slot goes with its columns to row 0, and group 0 writes its
store at that slot at the node's end. Each later group takes the slot from
the group above, whose write of the same node falls in the cycle of the
group's own first node end, so the rows below row 0 do not carry it. Nothing
is added to the five steps from the schedule to row 0, or to the node
cost.

A slot is never written while an older node in it can still be read. Take
predecessor p in slot s and its last lister n, and the next node m >= n that
takes s. Every read of p is made for a node up to n, no later than three
cycles before that node's first base enters row 0, in every group. The write
of m's last column to s in group k follows m's last base through the rows of
that group, so it comes after n's first base, and after every read of p, in
the same group. The same order holds across jobs, because the next job's
first write follows the previous job's last column through every group.

The lookup costs 15 x 7 history flops, the 128-bit written set, 60 7-bit
comparators with their priority encoders, the slot and distance fields of
the node queue and the schedule stage, and the slot in the issue line's node
table. The review mapped a sketch of it at about 2,300 cells and 231 um2 of
logic, and 574 flops (209 um2 as SDFHx1) with a slot in every row's column
register, about 440 um2 in all and a start of 53.9% in the unchanged core
(39,649 um2). Carrying the slot from group to group saves about 160 of those
flops, for an estimate near 53.7%, against release 1.1's 52.8%. That is more
than one point above the specification's 52%, so the floorplan check's
starting utilization misses for ``sga`` from the first netlist of release
1.2, and the miss is listed in the pending list with its figure. The die goal
of 41,500 um2 is kept, so the outline of release 1.1 stays and the added
cells take placement headroom. The 32-row derivative takes its outline from
its own netlist at its RTL freeze.

A free list in the block, with a slot map by node index and last-use flags
from the builder, was the first proposal, because it counts each job alone.
Its review mapped a sketch of it at 20,617 cells and about 2,480 um2 after
the scan swap, a start near 59% (Design review, Review of the column slots,
first proposal).
It was dropped for this scheme, which needs no map. The cost of the choice
is that the builder counts over the window: a window must be split where
more than 128 of its nodes are live at once, even when each job on it would
stay within 128.

The history and the written set change once for each node, and their gates
are closed otherwise, so they add well under 0.1 mW at the full job rate.

Column store timing
~~~~~~~~~~~~~~~~~~~

At a node's last base, row 4k computes the last column at Z + 4k and its
end-register data at Z + 4k + 1. The merge slice delays row 4k by three
cycles, row 4k + 1 by two and row 4k + 2 by one, takes row 4k + 3 directly
from its registers, and writes the word (H and d = min(H - E, 15) for each
row) to the node's slot (Column slots) at Z + 4k + 4. A read and a write of one slot
never meet, because a predecessor is read no earlier than the cycle after
its write. A column-store word is turned back into X as H minus the smaller
of d + extend and open + extend, since E - extend wins exactly when
d <= open. The lane compares d with open to pick the cost, so the pick does
not wait for the sum.

Result path and credits
~~~~~~~~~~~~~~~~~~~~~~~

The job's last row (length - 1) keeps the job's best H with its node and
offset, comparing one cycle after each column, so the compare is not in the
loop. After the job's last column it starts the result down a chain of
result registers, one row per cycle and one cycle behind that column. Since
jobs end in issue order, and a row's result register is written either by
the row above or by its own tracker and never by both in one cycle, results
leave the last row in job order, at most one per cycle. The result
registers of a row group run on a result clock of their own, gated by a
result entering the group or held in any of its rows, so a result that
crosses the groups below a short job's last row leaves their group clocks
stopped. The job's tag waits
in a FIFO of ``RESULT_DEPTH`` entries and joins the result word as it leaves.

The core starts a job only against a result credit. A credit is held from
the job's transfer at cycle t, counted as in Node schedule and cost, until
the result unit returns it:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - t
     - job transfer, credit taken
   * - t + 10 + ``ROWS``
     - last row computes a one-base job
   * - t + 11 + ``ROWS``
     - tracker compares and starts the result
   * - t + 12 + ``ROWS``
     - result leaves the core
   * - t + 13 + ``ROWS``
     - result on the port, taken with ``result_ready`` high
   * - t + 14 + ``ROWS``
     - ``result_release``, credit back at the end of the cycle
   * - t + 15 + ``ROWS``
     - the credit can start a job

On an idle block with ``result_ready`` high, a one-base job's result
therefore transfers ``ROWS`` + 14 edges after the job.

Back-to-back one-base jobs of length ``ROWS`` start one per cycle, so they
need ``RESULT_DEPTH`` >= ``ROWS`` + 15 (39 for 24 rows). The block uses
``ROWS`` + 16, one entry of margin. In simulation 300 such jobs took 300
cycles with ``ROWS`` + 15 and 306 cycles with ``ROWS`` + 14.

Checked inputs
~~~~~~~~~~~~~~

A job with error 1, 2 or 6 sends one token column down the array in its own
place. It costs one issue cycle, computes nothing and returns its result from
row 0. A node with error 3 or 4 is replaced by a token that ends its job.
Nodes of that job that were already read are then dropped from the node
queue, one per cycle, so a bad node that is not its job's last costs one idle
issue cycle for each such node.

Gating in the array
~~~~~~~~~~~~~~~~~~~

Every datapath and column register is behind a clock gate whose enable comes
from a register of the control pipeline and is ORed with the synchronised
reset. Each row gates its input stage with the flag that a column enters it,
its PE with the flag that it computes a column, its job registers with the
job's first column, and its partial merge, tracker and result register with
their own flags. A row whose query base is beyond the job's length receives
no column, so its gates stay closed and its copies of row r - 1's H and F
stay still. The scoring values and the virtual left columns are copied into
each row and merge lane once after each change of the working set, while
no job is in the array, and are static otherwise. A flag in the compute
domain marks the copies stale when the working set is applied and clears
once they have loaded.

Each row group has a gate of its own above the gates of its four rows and
its merge slice. It opens while a flag enters the group from above (a
column, a node's early flag or a predecessor read), while any row or lane
of the group holds such a flag, while the copies load, and during reset.
The result registers have a gate of their own beside it (see Result path
and credits). Every leaf enable of the group and the next state of every free
register in it are functions of those flags, so the group gate never closes
in a cycle in which a leaf gate would open or a free register would change.
A group passes a node's early flag to the next group only together with a
column that goes on, so the groups below a job's last row see no flag at
all. Reads stop at the job's last group and results pass on their own
clock, so with 8-base queries (the quarter load) the group gates of groups
2 to 5 stay closed, and in an idle array every group is closed. The group's column store is clocked behind the same gate, since
it reads and writes only on flags that open it, and its output holds
between reads.

Job queue
---------

The job queue is a two-entry buffer between the job port and the node
sequencer. Every job is accepted into the entry that the write pointer
selects. The sequencer sees the entry under the read pointer as the head,
and takes it when no load is open, the working set is settled and it holds a
free result entry. Only bits 101:0 of the job word are stored. The reserved
bits reach the sequencer as zero.

``job_ready`` is a register. Each cycle it is loaded with what the next cycle
will allow: at least one entry free after this cycle's transfer and take, and
the port open in the configuration unit's next state. With the sequencer
taking one job per cycle, ``job_ready`` stays high and the port runs at one
job per cycle. When both entries fill, ``job_ready`` falls in the next cycle.
The port is closed from the edge on which a new shadow fills until the edge
on which it becomes the working set, and before the first working set after
a compute reset.

Graph loader
------------

The graph loader owns the ports of both table memories. Every accepted beat
is registered and written in the next cycle into the node table (target 0)
or the base memory (target 1). One beat per cycle is sustained for as long
as the source offers them. In any other cycle the sequencer's read address
and enable pass through to the memories.

A load opens with an accepted beat that carries the first flag and closes
with one that carries the last flag. ``graph_ready`` is a register. While a
load is open it stays high. While no load is open it is high only if, in the
next cycle, the job queue will be empty, the sequencer is not taking a job
and ``seq_busy`` is low. A first beat therefore transfers only when no job
is queued and every base of every started job has been issued. A job that
transfers in the same cycle as a first beat waits in the queue.

From the first beat until the cycle in which the last beat is written, the
loader holds every job back. A job that starts after that cycle reads the
new window. The window is marked valid by the write of the last beat, and a
compute reset marks it invalid. A first beat does not clear it, because no
job can start while a load is open. Since no job starts during a load and no
first beat is taken while the sequencer still reads, a loader write and a
sequencer read never fall in the same cycle. An assertion in the loader
checks this in simulation.

Configuration ring and handshake
--------------------------------

The ring node runs on ``ring_clk``. It registers each incoming flit once and
acts on it in the same cycle, so a flit spends exactly one ``ring_clk`` cycle
in each instance. Writes go to the staged set. A commit checks the staged
set, copies it into the committed set and raises the request of a
four-phase handshake. The ring domain holds 74 flip-flops: the flit register,
the staged, committed and pending sets, three control bits, two
synchronisers and the reset synchroniser.

The committed set never changes while the request or the synchronised
acknowledge is high. A commit in that time is kept as pending together with
its own copy of the staged values, and a later one replaces it. When request
and acknowledge are both low, a pending commit is moved into the committed
set and starts its handshake. If a new commit arrives on that same edge, it
becomes the next pending commit.

In the compute domain the request passes a two-stage synchroniser. In the
first cycle in which the synchronised request is high and the shadow is
empty, the committed set is copied into the shadow. If the request is still
high three cycles later, the shadow is marked full and the acknowledge is
raised. If it falls earlier, the copy is dropped. The acknowledge falls once
the synchronised request is low. The committed set crosses as held data. It
changes on the edge on which the request rises and then stays stable until
the acknowledge has been seen to fall. The synchroniser gives the data at
least one ``clk`` cycle to arrive before the copy, which the crossing's
maximum delay of one ``clk`` period covers. The three-cycle confirmation
rejects any copy taken while the request was already falling, for example
under a ring reset.

A full shadow closes the job port on the same edge, and no job starts while
it is full. It becomes the working set at the first edge on which it has
been full for at least one cycle and ``array_busy`` is low. The cycle of
waiting covers a job taken on the edge on which the shadow filled, whose
``array_busy`` rises one cycle later. While the shadow is full, the compute
side takes no new request, so a commit behind it waits in the ring domain.

A typical commit, with the array idle, runs as follows:

.. list-table::
   :header-rows: 1

   * - Step
     - Clock
     - Delay
   * - commit flit sampled, request rises
     - ``ring_clk``
     - 0
   * - shadow copied
     - ``clk``
     - third edge after the request rises
   * - shadow full, acknowledge rises, job port closed
     - ``clk``
     - third edge after the copy
   * - working set applied, job port open
     - ``clk``
     - second edge after the shadow filled
   * - request falls
     - ``ring_clk``
     - third edge after the acknowledge rises
   * - acknowledge falls
     - ``clk``
     - third edge after the request falls
   * - ``busy`` falls
     - ``ring_clk``
     - second edge after the acknowledge falls

A whole handshake therefore takes about six ring cycles.

After a compute reset the compute side raises its reload request. It is
synchronised into the ring domain, and when the handshake there is idle and
nothing is pending, the ring raises its request without changing the
committed set. The reload request falls with the acknowledge of the next
completed handshake, whichever commit started it.

Result unit
-----------

The result unit holds ``RESULT_DEPTH`` results (ROWS + 16, so 40 in this
build). One is in a head register that drives ``result_valid`` and
``result_data``, and the rest form a circular buffer behind it. A result
from the array goes straight into the head when the head is empty or
leaving and the buffer is empty, and into the buffer otherwise. With
``result_ready`` high, held results leave one per cycle. Only bits
51:0 are stored, and bits 63:52 of ``result_data`` are driven as zero.

A result entry is reserved by the core when a job starts. The core returns
it for each ``result_release`` pulse, which follows a result transfer on the
port by exactly one cycle. The unit therefore never holds more than
``RESULT_DEPTH`` results, and an assertion checks this. ``result_data`` is
held while ``result_valid`` is high and ``result_ready`` low.

Resets
------

Each domain has a two-stage reset synchroniser whose flip-flops are the only
ones that take the pin's reset asynchronously. Its output is asserted as
soon as the pin falls and released two clock edges after the pin rises.
Every other flip-flop resets synchronously from it. Only control state is
reset. Data registers (job entries, load beat, result entries, shadow and
working set, pending set, ring flit data) are not. ``job_ready``,
``graph_ready``, ``result_valid`` and ``ring_out_valid`` are their registers
masked by the synchronised reset, so they fall as soon as the pin falls and
stay low until the domain has left reset.

.. list-table:: Release after a reset, counting rising edges from the pin's rise
   :header-rows: 1

   * - Signal
     - Edge after which it can first be high
   * - compute flip-flops out of reset
     - ``clk`` edge 3 (edges 1 and 2 still reset)
   * - ``graph_ready``
     - ``clk`` edge 3, so a beat can transfer at edge 4
   * - ``job_ready``
     - ``clk`` edge C + 5, where C is the first edge from edge 3 on at which
       the synchronised request is high
   * - ring flit taken
     - ``ring_clk`` edge 3 (flits at edges 1 and 2 are dropped)

C is 3, so ``job_ready`` rises after ``clk`` edge 8, when ``rst_n`` was low
for more than three ``ring_clk`` cycles and three ``clk`` cycles while the
ring was out of reset with its handshake idle. After a shorter compute reset
the reload request still has to cross into the ring and back. ``job_ready``
then rises after ``clk`` edge 8 at the earliest, and no later than ``clk``
edge 8 or three ``ring_clk`` cycles plus nine ``clk`` cycles after ``rst_n``
fell, whichever is later. With ``ring_clk`` at 100 MHz the second bound is
at most 35 ``clk`` cycles after the fall. The counts assume that the pin
rises at least a setup time before edge 1. A pin edge closer to the clock
edge may add one edge.

A compute reset alone empties the job queue, closes any open load, marks the
window invalid, empties the result unit and clears the shadow and the working
set's valid flag. Both memories keep their contents. The ring keeps its
staged and committed sets and answers the reload request as above. A
handshake that was under way when the compute reset came is either finished
by the compute side after the reset or, if its request falls within the
three-cycle confirmation, dropped and replaced by the reload.

A ring reset alone returns the staged and committed sets to their defaults,
clears ``pending``, ``refused`` and the request, and drops the flit in the
register. The compute domain keeps its working set, its shadow and its jobs.
If its acknowledge was high, it falls once the synchronised request is seen
low, and a commit made after the ring reset starts a fresh handshake. The
synchronisers are not reset. They settle within two edges of their own
clock.

Clock gating
------------

Every register bank of the periphery sits behind its own clock gate, an
integrated gate of the kit with its test enable on ``scan_en``. Each gate is
enabled only in cycles in which its registers load, and every gate is also
enabled while its domain's synchronised reset is asserted, so that gated
control registers reset. The result buffer entries, the result tags, the
sequencer's job entries and its read queue each have one more gate above
their entries' gates, open when any entry of the bank is written. The gates
and their enables are:

.. list-table::
   :header-rows: 1

   * - Registers
     - Clock
     - Enabled when
   * - job entry 0 and job entry 1 (102 bits each)
     - ``clk``
     - a job transfers into that entry
   * - load beat (74 bits)
     - ``clk``
     - a beat to be written transfers
   * - each of the 39 result buffer entries (52 bits)
     - ``clk``
     - a result is written into that entry
   * - result head (52 bits)
     - ``clk``
     - the head is free and a result is available
   * - shadow and working set (16 bits each)
     - ``clk``
     - copy, and apply
   * - flit register (17 bits)
     - ``ring_clk``
     - a flit arrives or the register holds one
   * - staged halves (8 bits each), committed set, pending set (16 bits each)
     - ``ring_clk``
     - a write to that half, a handshake start with new values, a pending
       capture

At 32 rows the periphery had 2,921 flip-flops, of which 2,871 (98%) were
gated. The 50 on free
clocks are the pointers, counts and flags that decide the enables, the
synchronisers and the reset synchronisers.

Clocks, scan and test
---------------------

``clk`` drives the compute domain and the table macros, and each column
store runs on its row group's gated clock. ``ring_clk`` drives only
the ring node and its registers, and the two are asynchronous. Three signals
cross, each through a two-stage synchroniser: the request from the ring, and
the acknowledge and the reload request from the compute side. The committed
set crosses as held data, qualified by the request. Each reset has its own
reset synchroniser. In the constraints every crossing path carries a
``set_max_delay`` of one compute period with ``-ignore_clock_latency`` and a
``set_false_path -hold``, each with its reason.

Every flop except the synchroniser stages is a scan flop. The flow swaps the
plain flops for ASAP7's SDFH after the floorplan and stitches eight chains on
``clk`` and one on ``ring_clk`` by location after global placement. Once the
clock tree is built, each chain keeps its flops but takes the flops of one
leaf buffer in a row, so that most hops see no skew (see Clock tree). SDFH has
only an inverting output, so a chain of odd length returns its pattern
inverted at ``scan_out``. In the ``shift`` mode both clocks run at 100 MHz
with ``scan_en`` high, and every clock gate passes the clock through its test
enable. ``scan_mode`` is a port of the block for the chip's test controller
and drives no logic inside it.

The ring domain has 74 flops. With 300 ps of clock uncertainty for hold in
both modes, each of its endpoints needs about 270 ps of added delay at the
fast corner, which the flow builds from the kit's delay cells.

Clock gating is written into the RTL through ``sga_clock_gate``, a wrapper of
the kit's integrated clock gate. On the final database of run r12, 99.0% of
the flops are behind a gate. The 192 free flops are the control registers
that decide the gates' enables, the valids and the credit and pointer
counters outside the row groups.

Clock tree
----------

The tree is built from the placed design by OpenROAD's tree builder and
then adjusted by the clock tree stage of the flow. From the ``clk`` pin it
has these levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Drives
   * - Root and trunk
     - A ``BUFx12`` at the pin, then four levels of ``BUFx12`` and ``BUFx8``
       across the core, with the builder's delay chains that balance levels
       across the gates, built from ``BUFx2`` stages
     - The six group gates, the six result gates, the periphery's bank and
       leaf gates, the free flops' leaves, and the table SRAMs' own buffers
   * - Group gate
     - One integrated gate per row group, and a result gate beside it
     - A subtree of buffers, with delay buffers where the builder balances
       levels, to the gates of the group's rows and merge slice, and the
       column store's own buffer (the result gate: to the rows' result
       registers and their gates)
   * - Leaf gate
     - One integrated gate per register bank
     - One or two buffer levels, the last of them the leaves
   * - Leaf
     - ``BUFx4`` to ``BUFx12``
     - The flops of a cluster, all within 35 um of the buffer

The tree's buffers are LVT and its gates RVT. The builder balances the number of levels
between gated and free flops, not their delay, so the flow adds four steps
after it:

* A register on a net that also drives tree buffers, or more than 35 um
  from its driver, moves to the nearest leaf of its own source. A long wire
  at the end of the tree gave 78.5 ps of clock slew at TT, against 60 ps.
* A port register more than 35 ps from the mean arrival at SS moves, with
  the other such registers of its leaf, onto a new leaf higher on the same
  branch. The port registers are those that sign-off judges: every register
  of ``clk`` that takes an input port on its data or scan input, or drives
  an output, 342 in all with the scan chains' first and last flops.
  Sign-off allows 5% of the period (58.8 ps) around the mean, and the step
  keeps 24 ps of that for the routing.
* Each SRAM gets a ``BUFx8`` of its own at its clock pins. It hangs on the
  tree of its own source (``clk`` for the table SRAMs, the group gate for a
  column store) at the lowest level that brings the SRAM's clock at FF
  50 ps before the mean arrival at the registers that launch into it. An
  SRAM needs 50 ps of hold on its inputs, so this removes most of their hold
  buffers. The price is 50 ps of setup into the SRAM, which has about 900 ps
  to spare, and read data leaves 50 ps earlier, which helps the paths out of
  the SRAM. Once the tree is placed, each lead is timed again with the wire
  from the tree net to the buffer (about 50 um for a column store and 130 um
  for a table SRAM), and a buffer that falls short moves up its branch.
* The builder matches the periphery's gates and free registers to the deeper
  row groups with chains of its root buffer on the ungated trunk, which
  toggle at every load. Every trunk buffer that drives only the next tree
  buffer within 40 um becomes a ``BUFx2``, and each chain is then timed at SS
  and gains or loses ``BUFx2`` stages at its end until its delay is back to
  the builder's. A ``BUFx2`` burns about a fifth as much per stage as a
  ``BUFx12`` for a similar delay. A stage that comes to drive an SRAM's own
  buffer keeps the root buffer, since a ``BUFx2`` cannot drive that wire.

The scan chains are then reordered by leaf (see Clocks, scan and test),
since a hop between two flops of one leaf sees no skew and meets hold at FF
without a buffer.

The tree stage judges clock slew on the placement estimate, which can miss a
leaf that the builder placed far from its flops. In run r22 one leaf of the
free registers stood up to 43 um from its 23 flops and gave 69.4 ps at TT
against 60 ps, where the estimate had given 48.9 ps. A routed ECO,
``5_clock_eco``, therefore follows detailed routing. On the extracted wires
it reads clock slew at TT with the kit's TT Liberty, the corner that
sign-off judges, and every leaf that drives a flop over 60 ps moves to its
flops' centre. Only that leaf is legalised, and its nets are routed again.
The stage extracts its own wires and stops the flow if any leaf is still
over the limit. In run r23 it moved that one leaf 26 um, from (34.3, 104.2)
to (9.8, 113.1) um, and brought the worst flop from 69.4 to 47.3 ps at TT.
The leaf's flops then saw their clock about 10 ps earlier at FF, and the
threshold-voltage ECO that follows mended the one hold path this shortened.

The same stage mends late gated port registers. The tree stage hangs a late
free port register on an earlier leaf, but a register behind a clock gate
has no earlier level of its own. In the first layout of release 1.2 (run
r26) the gates of the two job-queue entries sat at the end of a chain of
delay stages, and their registers ended 61.8 ps after the mean at SS,
against sign-off's 58.8 ps. For each gate whose port registers end more
than ``PORT_SKEW_TARGET`` (35 ps) after the mean, the stage moves the gate's
clock input up the buffers that feed it, one stage at a time, until the
estimate brings the branch within the target. A net driven by the clock
port or another gate is never taken. The moved gate's old and new clock
nets are routed again with the moved leaves.

The aims and what the routed database of run r23 gives (``make
clock-report``, extracted parasitics, clock arrival at the clock pins in ps,
with the mean over all 19,369 registers of ``clk`` as the reference):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Aim
     - SS: min, mean, max
     - FF: min, mean, max
   * - All registers
     - the reference for port budgets
     - 472.9, 530.2, 625.1
     - 263.5, 294.2, 335.9
   * - Gated registers (19,183)
     - levels balanced with the free registers
     - 472.9, 529.4, 601.2
     - 263.5, 293.9, 328.0
   * - Free registers (186)
     - as the gated registers
     - 528.2, 604.4, 625.1
     - 277.2, 321.9, 335.9
   * - Port registers (342)
     - within 35 ps of the mean at the tree, 58.8 ps in sign-off
     - 485.3, 558.5, 579.7 (49.5 off the mean)
     - 268.5, 306.1, 320.3 (26.1 off the mean)
   * - Group gates (6)
     - early by their subtree's depth
     - 220.4, 243.3, 260.7
     - 122.7, 135.7, 144.5
   * - Periphery gates (36)
     - early by their subtree's depth
     - 353.3, 454.1, 511.1
     - 194.9, 248.8, 278.4
   * - Column-store clock pins
     - 50 ps before their launching registers at FF
     - 91.5 to 107.8 ps before
     - 51.2 to 62.0 ps before
   * - Table SRAM clock pins
     - 50 ps before their launching registers at FF
     - 91.4 and 132.5 ps before
     - 61.8 and 81.9 ps before

Sign-off's skew over all registers, 152.2 ps at SS in run r24 (153.2 ps in
run r22 and 197.5 ps in run r19), is mostly intended or harmless. The SRAMs lead on purpose. The gated
registers span 128 ps at SS because the row groups' subtrees differ in
depth and length, and paths between groups are few and short. The free
registers end 75 ps later than the gated ones on average, which is not
intended. The 186 free registers have a tree of their own, which the
builder spreads over the whole block and hangs at the end of a chain of 14
delay stages on the ungated trunk. The builder balances levels rather than
delays and matches them to the deepest gated branches, 19 cells from the
``clk`` pin against 11 to 13 for most gated registers, and each level of
their tree is a long wire across the block at 35 to 45 ps at SS. A trial
on the placement of release 1.1 hung that tree two stages higher on its
chain and cut the gap at the tree stage from 87 to 28 ps with no extra hold
buffers, but the worst port register moved from 50.3 to 50.9 ps off the
mean and hold at SS fell from 21.3 to 10.8 ps, since the mean moves earlier
with the free registers while the gated port registers stay. It was not
kept. The routed clock ECO above now moves late gated port branches
earlier, so the free registers can follow in a later build, once that is
routed and signed off.

The trunk was planned as a short ungated stretch to the group gates, with
each group's long branch behind its gate. Placing the six group gates next
to the ``clk`` pin before the tree was tried and changed nothing: the
builder laid out the same trunk from where the gates' loads are. Of the
trunk's power, half was the builder's delay chains that slow the periphery
to the groups, so those chains are now built from ``BUFx2`` stages (see the
steps above). At the tree stage, with clock activity alone, the ungated
trunk takes 0.742 mW in 150 cells, against 1.115 mW in 157 cells with
release 1.0's tree stage on the same RTL (run r21 against run r20). The
measured figures at the three loads are in the Power section.

Power
-----

The power targets are ratios of standard-cell power at TT between the
bench's three loads, measured by ``make power`` on the routed database with
its SPEF over each run's measurement window: the sustained run
(``workload``, 24-base queries), the quarter load (``quarter``, 8-base
queries at the same job rate) and the idle run (``idle``). Idle must stay at
or below 15% of full load, and the quarter load at or below 40%.

A quarter load keeps rows 0 to 7, row groups 0 and 1, exactly as busy as a
full load does. In release 1.0 those two groups took 6.47 mW at quarter load
against 18.79 mW for all six groups at full load, so with nothing else
burning the ratio would be 34.4%. Whatever else still burns at quarter load
comes on top, and each milliwatt of it costs about five points, while a
milliwatt saved at both loads buys about three. The budget therefore cuts
power that a quarter load does not need and adds nothing to full load.

Budget
~~~~~~

The budget was made from release 1.0's breakdown (``make
power-breakdown`` on the database of run r15 with its SPEF, run r17) before
the RTL was changed, and the trunk's line from the tree stage's clock-only
figure. Figures in mW at full, quarter and idle load:

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 20 34

   * - Unit
     - Release 1.0, run r17
     - Budget
     - Release 1.1, run r21
     - Change
   * - Groups 0 and 1
     - 6.33, 6.47, 0.04
     - 6.33, 6.47, 0.04
     - 6.30, 6.44, 0.04
     - none, the rows' own work
   * - Groups 2 to 5
     - 12.46, 0.57, 0.07
     - 12.46, 0.15, 0.07
     - 12.41, 0.19, 0.07
     - reads stop at the job's last group, and results cross the groups
       below on a result clock per group
   * - Sequencer
     - 1.55, 1.55, 0.16
     - 0.80, 0.80, 0.16
     - 0.90, 0.90, 0.16
     - the issue line clocks 68 flops a cycle instead of 381
   * - Clock trunk
     - 0.91, 0.91, 0.91
     - 0.76, 0.76, 0.76
     - 0.73, 0.73, 0.73
     - the trunk's delay chains are built from ``BUFx2`` stages
   * - Hold buffers
     - 0.19, 0.09, 0.00
     - 0.19, 0.09, 0.00
     - 0.13, 0.06, 0.00
     - none
   * - Result unit
     - 0.10, 0.10, 0.06
     - 0.10, 0.10, 0.06
     - 0.10, 0.10, 0.06
     - none
   * - Other units
     - 0.09, 0.07, 0.04
     - 0.09, 0.07, 0.04
     - 0.09, 0.07, 0.04
     - none
   * - Total
     - 21.63, 9.76, 1.28
     - 20.73, 8.44, 1.13
     - 20.66, 8.49, 1.10
     -
   * - Quarter and idle against full load
     - 45.1%, 5.9%
     - 40.7%, 5.5%
     - 41.1%, 5.3%
     -

By this estimate the cuts reach 40.7%, not the 38% that would leave two
points between the estimate and the routed figure. With groups 0 and 1 at
6.47 mW, the quarter load's ratio is (6.47 + P) / (18.79 + F), where P and F
are everything else at quarter and full load. The sequencer, the trunk, the
result path and the hold buffers work at the full job rate at both loads, so
P and F differ by little, and 40% needs P below about 1.8 mW and 38% below
about 1.2 mW. After the cuts the sequencer alone takes 0.80 mW and the trunk
0.76 mW.

Run r20 measured the RTL cuts alone, with release 1.0's tree stage: the
sequencer fell to 0.90 mW and groups 2 to 5 to 0.19 mW at quarter load, as
budgeted, but the trunk rose from 0.91 to 1.11 mW, because the new gates'
shallow subtrees drew more of the builder's delay chains onto it (42.3%).
With the chains built from ``BUFx2`` stages, run r21 brought the trunk to
0.73 mW and the quarter load to 41.1% of full load, against 40.7% in the
budget. Idle fell to 5.3%. The quarter-load target is still missed, by
1.1 points, after four attempts, and stays open. Run r23's database, after
the routed clock ECO, gives the same totals (20.66, 8.49 and 1.10 mW).

The SRAMs' own figure (typical-only views, an estimate) fell from 18.04 to
14.63 mW at quarter load, because the column stores of groups 2 to 5 no
longer read for short jobs. Sign-off's power run adds the specification's
4 mW for each SRAM to its Liberty figure, for the chip's budget and the IR
drop.

Floorplan
---------

The outline comes from synthesis at 24 rows. In run r12 the standard cells
take 17,524 um2 after the scan swap and the macros 3,090 um2
(6 x 281 + 2 x 702). At 52% starting utilization the core is 39,649 um2, so
at 1.4:1 it is 168.5 um high and 235.3 um wide.
The outline was fixed at RTL freeze, and later netlists keep it, so that the
die stays within its goal of 41,500 um2. Release 1.1's netlist takes
17,829 um2 after the scan swap and starts at 52.8% in the same core, and
release 1.2's takes 18,077.6 um2 and starts at 53.39%, more than one point
above 52% (Column slots). The final database of run r28 fills 59.3% of the
core with cells, taps and macros.

.. list-table::
   :header-rows: 1

   * - Zone
     - Contents
   * - west, 45 um
     - port registers, job queue, graph loader and node sequencer; the node
       table macro flush with the north edge and the base memory flush with
       the south edge, both 14.4 um from the west edge, pins facing east
   * - array, six slices of 29.3 um
     - row group *k* in slice *k* from the west; its column macro at the
       slice's east end, flush north for even *k* and south for odd *k*,
       pins facing west into the slice
   * - east, 16 um
     - result unit, against the result pins

Macros on one edge stand 50.2 um apart, and every channel beside a macro is
wider than 14 um, so every row gets its taps. Cells keep a 2 um halo from
each macro.

The slices fix where the column macros stand, and no placement region holds
a group's cells. The placer puts each group around its own macro, so groups
0, 2 and 4 spread over the north half and groups 1, 3 and 5 over the south
half, each about two slices wide, and the periphery fills the west zone and
the middle of the east end (the floorplan picture of the final database).

The job port takes the upper half of the west edge and the graph-load port
the lower half, with ``clk`` and ``rst_n`` between them. Results leave on
the east edge. The ring and the scan controls sit on the south edge under the
west zone, and the pins of chain *k* under the *k*-th eighth of the south
edge.

Signals route on M2 to M7. A third of the M7 tracks, 20 in every 60, is
obstructed in stripes across the whole block for the chip's buses.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 straps in the
free tracks of every second bus period, and M8 and M9 straps of 1.6 um at
21.6 um. The M9 straps are the block's supply pins, and its static drop is
measured from them. Over each SRAM, M5 straps at 1.08 um cross the macro's
M4 supply rails, because the SRAMs draw most of the block's current on a
small area. The chip's own drop down to the M9 pins comes on top of the
block's.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - ``ROWS``
     - 24
     - At 32 rows synthesis gave 170,394 cells, over three times the planned
       53,000 and near the size bar of 159,000. 24 is the allowed length
       nearest the plan (131,247 cells).
   * - PE loop budget
     - about 1,000 ps
     - 1,176 ps less 35 ps of uncertainty, about 30 ps of setup, about
       55 ps of clock to output and 5% derate on the rest. The loop had
       420 ps of slack at placement in run r03.
   * - ``RESULT_DEPTH``
     - 40
     - A credit is held for ``ROWS`` + 15 cycles from the job's transfer,
       so back-to-back one-base jobs need ``ROWS`` + 15 entries. One more is
       kept as margin.
   * - Shortest window at one base per cycle
     - one base
     - The credits cover one-base jobs started every cycle, and a node costs
       max(L, P) cycles with P counted inside the job.
   * - End registers
     - four per row
     - A predecessor comes from them when it ended 4 to 10 cycles before its
       node (see Predecessor sources).
   * - Node-table lookahead
     - eight cycles
     - A column-store read may move three cycles ahead of its node, and the
       schedule runs five stages before row 0.
   * - Hold margin at the clock tree
     - 14 ps
     - Of the endpoints that the tree's hold repair left near its margin in
       run r12, the worst moved by 13.6 ps (a scan hop) and 12.6 ps (a data
       input) from the placement estimate to the routed extraction. The
       routed ECO mends what moves further.
   * - SRAM clock lead
     - 50 ps at FF
     - The SRAMs' hold time on every input. Setup into them has about
       900 ps to spare.
   * - Port register target at the tree
     - 35 ps from the mean at SS
     - Sign-off allows 58.8 ps (5% of the period); the rest is kept for the
       routing.
   * - Leaf reach
     - 35 um
     - The builder's clusters reach about 30 um from their buffer; registers
       35 to 72 um away saw up to 78.5 ps of clock slew at TT (run r13).

Cell count
~~~~~~~~~~

The plan counted about 53,000 cells. At 24 rows the synthesized netlist of
run r12 holds 129,648 standard cells and 8 macros, 2.4 times the plan, and
the final database of the same run holds 170,657 standard cells, 3.2 times
the plan. The rows and merge slices hold nearly nine tenths of the
synthesized cells, and most of what the flow adds is hold repair.

The flow's synthesis flattens the design as it reads it, so the split by
unit comes from a count made with the project's synthesis script
(``flow/synth.tcl``) on the RTL of commit b37d28d, with the hierarchy kept.
Apart from its output file it differs from the script in three places:
``read_slang`` takes ``--keep-hierarchy``, the ``flatten`` is left out, and
``stat`` reports each instance with ``-top``. Every instance is then mapped
alone, so nothing is shared or folded across its ports, and ABC sees each
port as a ``BUFx2`` driver or a 3.9 fF load. The count's total is 159,028
cells, 29,380 (23%) more than the flat netlist's 129,648. Reading the RTL
with the hierarchy and flattening it before mapping gives 132,979, so 3,331
of the difference come from elaboration and 26,049 from mapping by instance.
The cells below are therefore shares rather than exact figures. The flops
and clock gates are counted by instance name in the final netlist of run
r12, which is exact.

.. list-table:: Synthesized cells by unit at 24 rows
   :header-rows: 1

   * - Unit
     - Instances
     - Cells without clock gates (count with hierarchy)
     - Flops (run r12)
     - Clock gates (run r12)
   * - Row with its PE
     - 24
     - 105,209 (4,170 to 4,504 a row)
     - 7,759 (263 to 344 a row)
     - 192
   * - Merge slice
     - 6
     - 35,598 (5,778 to 6,069 a slice)
     - 6,476
     - 240
   * - Row group, group gate enable
     - 6
     - 66
     - 0
     - 6
   * - Column-store wrapper
     - 6
     - 6
     - 0
     - 0
   * - Node sequencer
     - 1
     - 7,770
     - 1,869
     - 46
   * - Core, credits and result tags
     - 1
     - 2,152
     - 666
     - 41
   * - Result unit
     - 1
     - 6,374
     - 2,100
     - 41
   * - Graph loader
     - 1
     - 324
     - 78
     - 1
   * - Job queue
     - 1
     - 488
     - 177
     - 2
   * - Configuration
     - 1
     - 437
     - 115
     - 7
   * - Reset synchronisers
     - 2
     - 8
     - 4
     - 0
   * - Top level (ties and buffers)
     - 1
     - 20
     - 0
     - 0
   * - Clock gates of every unit
     - 576
     - 576
     -
     - 576
   * - Total
     -
     - 159,028 (flat netlist 129,648)
     - 19,244
     - 576

The column-store wrapper holds only the macro. Its read scheduling is part of
the node sequencer, and the word packing and the read-back into X are part
of the merge slice. The count run keeps 381 flops that the flat run removes
as constant or unread (224 in the rows, 124 in the merge slices, 32 query
bits in the job queue and one in the sequencer), which is why the flops come
from the netlist of run r12.

Release 1.2 (commit 048cc11) was counted the same way by ``make
size-report``, at both row counts (run r27). The column slots grow the node
sequencer from 7,770 to 11,001 cells and 1,869 to 2,406 flops at 24 rows;
the rows and merge slices hardly change. The flat netlist holds 133,284
standard cells and 19,844 flops at 24 rows, and 176,265 cells and 25,692
flops at 32 rows:

.. list-table:: Synthesized cells by unit, release 1.2, counted with the hierarchy
   :header-rows: 1

   * - Unit
     - ``sga`` (24 rows)
     - ``sga32`` (32 rows)
   * - Rows
     - 105,865 (24 of 4,063 to 4,592)
     - 141,807 (32 of 4,304 to 4,565)
   * - Merge slices
     - 35,340 (6)
     - 46,785 (8)
   * - Node sequencer
     - 11,001
     - 11,540
   * - Result unit
     - 6,374
     - 7,068
   * - Core, credits and result tags
     - 2,156
     - 2,956
   * - Other units
     - 1,366
     - 1,399
   * - Total, without the clock gates
     - 162,102
     - 211,555
   * - Clock gates
     - 594
     - 758

Scan adds no cell in synthesis. After the floorplan the flow swaps 19,234 of
the 19,244 flops one for one into SDFH, keeping only the ten synchroniser
stages, and the standard-cell area grows from 16,059 um2 to 17,524 um2
(run r12). The chains themselves are stitched without extra cells.

The cells that the flow adds were counted on the final database of run r12
in an OpenROAD session, by instance name and master. Fill, taps and end caps
are left out of the standard-cell count.

.. list-table:: Standard cells of the final database, run r12
   :header-rows: 1

   * - Cells
     - Instance names
     - Count
   * - Synthesized cells kept
     - netlist names
     - 129,642
   * - Clock tree buffers
     - ``clkbuf*``
     - 2,667
   * - Clock tree balancing loads
     - ``clkload*``
     - 1,234
   * - Clock tree delay buffers
     - ``delaybuf*``
     - 214
   * - SRAM clock buffers
     - ``sram_clock_buffer*``
     - 8
   * - Hold buffers (``BUFx2``)
     - ``hold*``
     - 32,621
   * - Hold delay cells of the ring domain (``HB4xp67``)
     - ``hold*``
     - 884
   * - Electrical repair buffers
     - ``load_slew*``, ``wire*``, ``rebuffer*``
     - 2,719
   * - Port buffers
     - ``input*``, ``output*``
     - 255
   * - Tie cells, one for each load
     - ties outside the netlist
     - 413
   * - Standard cells
     -
     - 170,657
   * - Taps and end caps, not counted
     - ``TAP_*``, ``PHY_EDGE_ROW_*``
     - 5,628
   * - Fillers, not counted
     - ``FILLER*`` masters
     - 487,743

Six synthesized cells are gone from the final database: four buffers that
setup repair removed and the two tie cells that the per-load ties replaced.
The flow adds 41,015 cells, 0.77 times the planned count on their own, and
33,505 of them are hold cells. Of those, 27,733 sit in chains right in front
of a scan input, and 15,904 of the 19,234 scan flops have at least one. A
stitched hop runs from one flop's QN straight to the next flop's SI with no
logic, so the skew between neighbouring flops on different gate branches sets
its hold slack. The repair's own log lines report fewer buffers (17,690 in
the clock tree stage and 9 in global routing) than the instances named
``hold`` that appear in the databases (32,190 new ones after the clock tree
stage and 431 more in the final database). The table counts the databases.

Run r15 reordered the chains by leaf, clocked the SRAMs ahead of their
inputs and took the hold margin from the measured shift (see Clock tree).
Its final database holds 145,560 standard cells, 2.7 times the plan, with
8,390 hold cells (7,516 buffers and 874 ring-domain delay cells) and the
same synthesized netlist and tree builder's buffers as above, besides 13
buffers of the flow's own for the SRAMs and port registers.

Verification
------------

The reference model (``model/sga_model_pkg.sv``) is an untimed SystemVerilog
package written from this specification. The testbench (``tb/``) drives all
ports, checks every result in order against the model and runs twelve tests,
chosen by ``+test=``:

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - back-to-back ``ROWS``-base jobs over windows with bubbles of two to
       four one-base alleles; prints ``FIGURE bases_per_cycle``
   * - ``quarter``, ``idle``
     - 8-base queries at the same job rate, and no jobs; power activity
   * - ``predecessors``
     - long three- and four-allele bubbles, joins right after a one-base
       node, every predecessor distance from 1 to 12, read pile-ups
   * - ``resets``
     - each reset alone in mid-traffic, during staging and at every phase of
       the handshake
   * - ``loads``
     - a job and a first beat in one cycle, jobs during a load, a compute
       reset during a load
   * - ``errors``
     - every bad input between good jobs
   * - ``mixed``
     - mixed query lengths over windows of one to seven bases with result
       backpressure, then a sustained phase over such windows that prints
       ``FIGURE short_bases_per_cycle`` and fails below 0.99
   * - ``first_access``
     - ring flits at each edge after a ring reset, port access in the first
       cycle after a compute reset
   * - ``config``
     - status, pending and refused commits, hop forwarding, gap state
   * - ``random``, two seeds
     - mixed traffic with commits, resets, backpressure and bad jobs

The workload's rate is measured at the ports. A copy of its first job runs
alone to give the fixed latency F, and the rate is the total bases over the
cycles from the first transfer to the last result, less F.

Sign-off draws mutants from the RTL and runs every test on each. In the
sign-off run of the RTL with row-group gating (run r13), 26 of 30 general and
18 of 20 control mutants were caught (the bars are 85% and 70%). Of the six
survivors, two are weaknesses of the bench that stay listed: an end-register
compare in the H side of one row's partial merge, and the column-store cost
pick for a gap state above ``open`` in one merge lane. The bench reaches
both conditions, but not on the path that sets a result. The other four
change nothing at the ports, which we argue from the cycle timing:

* The copies' load flag ignoring ``array_busy`` makes no difference, since
  the copies go stale only when the working set is applied, which needs an
  empty array and a closed job port. The array is still empty in the next
  cycle, in which the copies load.
* A row's copy gate ignoring reset makes no difference, since the copies are
  stale after reset and load in the first cycle after it, and no job starts
  before the working set is valid.
* A read-queue entry written on a wrong push (two mutants, a stuck hit and a
  stuck push) is always rewritten by its real push before it is read, unless
  16 reads are queued at once, and the read schedule keeps the queue below
  eight (at most three entries were measured in every run).
