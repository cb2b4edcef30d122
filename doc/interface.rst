Manihiki-SGA interface
======================

Manihiki-SGA takes alignment jobs on one port, graph windows on a second and
returns one result per job on a third. Scoring values arrive on a
configuration ring that runs on its own clock. This page gives every port,
word layout and register, and what happens where two requests meet. The
recurrence and the units behind the ports are in the specification.

Bases are coded A = 0, C = 1, G = 2, T = 3. Scores are 12-bit two's
complement and saturate at -2048 and +2047. ``ROWS`` is the array length,
the define ``SGA_ROWS``: 24 for the block ``sga`` and 32 for the derivative
``sga32``.

Ports
-----

All ports except the ring and the scan ports are on ``clk``. The ring
ports are on ``ring_clk``. Every valid/ready port transfers on a rising
edge of its clock where both are high. An offer may be withdrawn or changed
before it transfers. Both readies come from registers,
gated only by the domain's synchronised reset so that they fall as soon as
the reset is asserted.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - west
     - compute clock, 850 MHz; may run from 100 to 850 MHz
   * - ``rst_n``
     - in
     - 1
     - west
     - compute reset, active low, asynchronous at the pin
   * - ``job_valid``, ``job_ready``, ``job_data``
     - in, out, in
     - 1, 1, 128
     - west
     - job port
   * - ``graph_valid``, ``graph_ready``, ``graph_data``
     - in, out, in
     - 1, 1, 128
     - west
     - graph-load port
   * - ``result_valid``, ``result_ready``, ``result_data``
     - out, in, out
     - 1, 1, 64
     - east
     - result port
   * - ``ring_clk``
     - in
     - 1
     - south
     - ring clock, 100 MHz, asynchronous to ``clk``; may run at up to
       100 MHz, at any phase to ``clk``, and may stop while no handshake or
       reload is under way
   * - ``ring_rst_n``
     - in
     - 1
     - south
     - ring reset, active low, asynchronous at the pin
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - south
     - flit from the previous instance on the ring
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - south
     - flit to the next instance
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - south
     - scan shift enable and test mode; both low in functional use. A
       shift overwrites the state of both domains, so both resets must be
       asserted after it before jobs, loads or flits are sent again
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - south
     - eight chains on ``clk`` (bits 7 to 0) and one on ``ring_clk`` (bit 8)

Job word
--------

A job aligns its query, end to end, to the bases of nodes ``first`` to
``last`` of the loaded window, in index order. Node indices are a
topological order of the graph.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - query bases; base *i* in bits 2i+1:2i, base 0 goes to row 0
   * - 69:64
     - query length, 1 to ``ROWS``
   * - 77:70
     - first node index
   * - 85:78
     - last node index
   * - 101:86
     - tag, returned unchanged in the result
   * - 127:102
     - reserved, ignored

Graph window
------------

A window is a node table of 256 words and a base memory of 256 words of 32
bases each (8,192 bases). Base address *a* is in word *a* / 32, bits
2(*a* mod 32)+1 : 2(*a* mod 32).

.. list-table:: Node table word
   :header-rows: 1

   * - Bits
     - Field
   * - 12:0
     - address of the node's first base; its bases are consecutive and wrap
       modulo 8,192
   * - 24:13
     - length in bases, 1 to 4,095
   * - 27:25
     - predecessor count, 0 to 4
   * - 34:28, 41:35, 48:42, 55:49
     - predecessors 0 to 3, by their slots; those beyond the count are
       ignored
   * - 62:56
     - the node's own slot, 0 to 127
   * - 63
     - reserved, ignored

The graph builder gives each node a slot and names each predecessor by the
predecessor's slot. Walking the window in index order, a node takes a slot
that no live node holds. A node is live from its end until the last node of
the window that lists it has ended, so a node may take the slot of a
predecessor whose last lister it is. A node that no node lists is live
only at its own end. A window in which more than 128 nodes would be live at
once must be split, and a job whose own range would need more than 128 cannot
be sent. The rules hold for the node table as it stands after each load, so
a partial load that lets a node live longer must also give new slots to the
nodes that took its slot meanwhile. A predecessor must lie before its node, at any distance. The graph
builder also splits any node with more than four predecessors or more than
4,095 bases, both exactly, since a chain of one-predecessor nodes aligns as
one node.

The block takes predecessor slot *s* of node *n* to be the most recent node
before *n* in the job whose own slot is *s*. If the job has no such node, the
predecessor lies before the job's first node and is ignored. A node with no
predecessor inside the job starts from the virtual left column. The block
cannot check the slots. A window that breaks these rules is aligned by this
resolution all the same, so it changes only the score, node and offset of
the jobs that meet the fault, never their error codes or the order and
number of results.

Graph-load beat
---------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - data word
   * - 71:64
     - word address
   * - 72
     - target: 0 node table, 1 base memory
   * - 73
     - first beat of a window
   * - 74
     - last beat of a window
   * - 127:75
     - reserved, ignored

A load runs from a beat with the first flag to a beat with the last flag, and
one beat may carry both. Every beat of an open load writes its word. The
window becomes valid with the last beat and is invalid after a compute reset
until a complete load has been written. No job starts while a load is open.

Result word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - best score in the query's last row
   * - 19:12
     - node index of the best score
   * - 32:20
     - offset of the best score inside its node, 0 for the node's first base
   * - 35:33
     - error code, below
   * - 51:36
     - the job's tag
   * - 63:52
     - zero

The best score is the largest H in row (length - 1) over every column of the
job. Where several columns share it, the earliest in issue order wins. Results
leave in job order, exactly one for each job. ``result_data`` is held while
``result_valid`` is high and ``result_ready`` low.

.. list-table:: Error codes
   :header-rows: 1

   * - Code
     - Cause
   * - 0
     - none
   * - 1
     - query length 0 or above ``ROWS``
   * - 2
     - empty node range (last below first)
   * - 3
     - a node of length 0
   * - 4
     - a node with more than four predecessors
   * - 5
     - not used from release 1.2 (release 1.1: a predecessor not before its
       node, or more than 127 nodes back)
   * - 6
     - no valid window when the job starts

The job is checked as its nodes are read. A job with code 1, 2 or 6 issues no
bases. With code 3 or 4 it stops issuing at the bad node. Either way it
returns its result in its own place with the score, node and offset fields at
zero. Codes 1, 2 and 6 are checked in that order when the job starts, so a job
with one of them reads no node. Codes 3 and 4 are checked in that order at each
node, and the first bad node decides.

Configuration ring
------------------

The sixteen instances on a chip share one ring. An instance registers each
flit for one ``ring_clk`` cycle and is addressed by hop count, so every copy
is identical.

.. list-table:: Flit
   :header-rows: 1

   * - Bits
     - Field
   * - 15:12
     - hop count; 0 addresses this instance, any other value is forwarded
       with the count reduced by one
   * - 11:10
     - operation: 0 write, 1 read, 2 commit, 3 read response
   * - 9:8
     - register
   * - 7:0
     - data

A read response is always forwarded unchanged. A write or commit addressed
here leaves an empty cycle (``ring_out_valid`` low). A commit ignores the
register and data fields. A read addressed here
leaves as a response with hop count 0, the same register and the register's
value as data.

.. list-table:: Registers
   :header-rows: 1

   * - Register
     - Access
     - Bits
     - Reset
   * - 0, staged scores A
     - read, write
     - mismatch 7:4, match 3:0
     - mismatch 4, match 2
   * - 1, staged scores B
     - read, write
     - extend 7:4, open 3:0
     - extend 2, open 4
   * - 2, status
     - read
     - refused 2, pending 1, busy 0; bits 7:3 read 0, writes ignored
     - 0
   * - 3
     - none
     - reads 0, writes ignored
     - 0

A commit copies the staged set into the committed set, which the compute
domain then takes by a request and acknowledge handshake. The match score is
added on equal bases and the mismatch score subtracted on unequal ones. A gap
of length *k* costs open + *k* times extend.

* A commit whose staged open + extend exceeds 15 is refused. ``refused`` is
  set and the committed set is unchanged. An accepted commit clears
  ``refused``. Every commit sets or clears ``refused`` at once, also while
  ``busy`` is high, and a refused commit leaves a pending one in place.
* ``busy`` is high while the handshake's request or its synchronised
  acknowledge is high. The committed set does not change meanwhile.
* A commit while ``busy`` is high is held with its values as pending
  (``pending`` high), the latest such commit replacing an earlier one. It
  becomes the committed set, and starts its own handshake, once the request
  and the acknowledge are both low.

Configuration in the compute domain
-----------------------------------

The compute domain copies the committed set into a shadow register when it
first sees the request, confirms three ``clk`` cycles later that the request
is still high and only then acknowledges. If the request falls first, the
shadow is discarded. While the shadow is full, ``job_ready`` is low and no
job starts. Once the jobs in the array have delivered their results, the
shadow becomes the working set and ``job_ready`` may rise again.

A job is scored entirely with the working set in force when it starts. A job
that transfers after ``busy`` and ``pending`` have both fallen is scored
with the latest committed set. A job that transfers between the commit flit
and that point may use either set, and the order is free.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A job and a load's first beat transfer in the same cycle
     - The load goes first. The job waits in the queue and starts after the
       load's last beat, on the new window.
   * - A first beat is offered while a job is queued or its bases are still
       being issued
     - ``graph_ready`` stays low until the job queue is empty and every base
       of every started job has been issued.
   * - A job arrives during an open load
     - It is accepted while the queue has room and starts after the last beat.
   * - A beat without the first flag arrives while no load is open
     - It is accepted and discarded.
   * - A beat with the first flag arrives inside an open load
     - The flag is ignored and the word is written.
   * - Two beats of one load write the same address
     - The later one stands.
   * - A commit during jobs
     - As given above. Jobs in the array finish with the old set.
   * - A second commit while the handshake is busy
     - Held as pending and delivered after the first. The latest commit
       always reaches the compute domain.
   * - A ring write to a staged register during a busy handshake
     - Taken. It changes only the staged set.

Resets
------

Each domain's reset is synchronised to its own clock and acts on the
domain's registers synchronously.

A compute reset alone (``rst_n`` low) drops queued and in-flight jobs and any
unread result, and makes the window invalid while keeping both memories'
contents. ``result_valid``, ``job_ready`` and ``graph_ready`` are low
throughout. After ``rst_n`` rises, ``graph_ready`` rises with no load open.
The compute domain then asks the ring for the committed set, and
``job_ready`` rises only once that set is the working set. A job sent before
the next complete window load returns error 6. The ring keeps its staged and
committed sets.

A ring reset alone (``ring_rst_n`` low) returns the staged and committed sets
to their reset values and clears ``pending`` and ``refused``. Flits in
transit and any handshake in progress are dropped. The compute domain keeps
its working set and its jobs. Flits sampled at the first two rising edges of
``ring_clk`` after ``ring_rst_n`` rises are dropped, and the flit at the
third edge is taken.

The exact number of ``clk`` cycles from ``rst_n`` rising to ``graph_ready``
and ``job_ready`` is given in the specification. The testbench waits for the
readies and never counts on it.
