Manihiki-SGA specification
==========================

Manihiki-SGA aligns the read segment between two chained anchors to the
window of the pangenome graph that joins them. A job brings up to 32 query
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
