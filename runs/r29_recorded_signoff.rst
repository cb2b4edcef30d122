Run r29: release 1.2 signed off
===============================

``make signoff SIGNOFF_ARGS=--record`` ran in the checkout of run r28 at
commit aa0144a, after the views of run r28 were committed. No stage reran.
The sign-off command judged the lock, since the checkout sits beside the
project, and ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 737 s
   PASS  gatesim      24 of 24 items passed, 1578 s
   PASS  slack        42 of 42 items passed, 1899 s
   PASS  clocks       16 of 16 items passed, 2602 s
   PASS  power        4 of 4 items passed, 2663 s
   SIGNOFF PASS sga: 29 passed; not applicable: frozen, antenna, levels, faults, record

It wrote ``runs/signoff.csv``, committed as 537557f.

Margins
-------

The three margins that were thin in release 1.1, with the pin or path
behind each:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run r24)
     - Release 1.2 (this run)
     - Where
   * - Hold at FF, both modes
     - +2.9 ps
     - +6.4 ps
     - the ring's scan hop ``u_config.u_ring_node.refused_reg`` to
       ``ring_out_data[11]_reg/SI``
   * - Data slew at SS
     - 317.3 ps, 2.7 ps inside 320 ps
     - 318.6 ps, 1.4 ps inside
     - pin ``_153466_/A2``
   * - Port-register skew at SS
     - 49.5 ps, 9.3 ps inside 58.8 ps
     - 54.3 ps, 4.5 ps inside
     - ``u_job_queue.entry0[80]_reg/CLK`` at 583.6 ps against the mean of
       529.2 ps

Setup at SS is +28.0 ps (``u_array.tag_read[1]`` to a result-unit entry),
clock slew at TT 46.7 ps, IR drop 1.27% on ``VDD`` and 1.74% on ``VSS``,
and power at full load with the SRAMs at 4 mW each 85.34 mW.

Mutant survivors
----------------

The sample at 24 rows catches 27 of 30 and 19 of 20, and the one drawn by
``signoff run signoff/sga32.toml --only mutants`` at 32 rows the same
(outside CI, before and after the bench gained its longer end-register
joins). Release 1.1's survivors 3 and 6 are caught by new joins in the
``predecessors`` run, and survivor 32 left the sample. At 32 rows survivor 17
(a compare bit of row 24's end registers) is caught by the same run, once its
joins reach every row down to ``ROWS`` - 2 with a score set that sets that
bit. The four left at each row count cannot be reached by a test written
from the specification:

* 5 (24 rows) and 4 (32 rows) rewrite read-queue entry 1 on every push. A
  node has no more reads than its cycles, the queue pops one read a cycle,
  and pushes come only at a node's first base, so entry 1 is never rewritten
  while it waits.
* 9 holds the copies' load open while the array is busy. The stale flag is
  set only with the array empty, and no job enters in the cycle of the apply.
* 12 inverts the reset term of group 2's result gate. It changes the result
  chain only during and right after a reset, before any job is taken, and
  ``result_data`` is defined only while ``result_valid`` is high.
* 94 (24 rows) and 95 (32 rows) drop the reset term of row 0's copy gate.
  The stale flag resets to 1, so the copies load in the first idle cycle
  after reset anyway, before any job can reach the row.

A reset while results cross row group 2 (``resets``) and a commit while long
jobs are in the array (``config``) were added for 12 and 9 and do not catch
them, as the reasons above say.

Own checks
----------

``make checks`` and ``make view-check`` followed on the same database.
``xcheck`` (3,000 ``clk`` cycles, no control output X or Z), ``metrics``
(99.02% of flops behind clock gates, 0.15% SLVT cells), ``scan-sim`` (9
chains, 19,838 flops, 100 bits each) and ``view-check`` pass. ``power``
fails on the quarter ratio alone::

   POWER load       window ns  internal switching   leakage     cells    macros        annotated
   POWER workload      2417.9    12.244     8.296     0.123    20.663    32.662  501420/502673   99.8%
   POWER quarter       2417.9     5.111     3.348     0.131     8.590    14.627  501420/502673   99.8%
   POWER idle          2116.8     0.615     0.364     0.137     1.115     5.606  501420/502673   99.8%
   FAIL ratio quarter: 41.6% of full load, at most 40%
   PASS ratio idle: 5.4% of full load, at most 15%

So ``make signoff`` exits with an error after SIGNOFF PASS, on that one
check, which stays in ``signoff/pending`` (41.1% in release 1.1; release 1.2
adds 0.10 mW at quarter load and 0.004 mW at full load).

Release run
-----------

``signoff run signoff/sga.toml --release`` ran twice on the same database.
The first, started beside the recorded run, ended SIGNOFF FAIL: its
``mutants`` check could not start a bench (``prlimit: failed to execute
.../mutants/bench0/test=idle.sh: Text file busy``) and its ``record`` check
compared the figures with release 1.1's ``runs/signoff.csv`` (81,960 timed
endpoints against 80,338), since the new record was not yet committed. The
second, after commit 537557f, ended::

   PASS  mutants      2 of 2 items passed, 707 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sga: 30 passed; not applicable: frozen, antenna, levels, faults

