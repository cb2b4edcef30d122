Run r20: the RTL cuts for partial load, measured with the release 1.0 tree
==========================================================================

The RTL of commit dc73fee stops predecessor reads at the job's last row
group, passes results through the groups below on a result clock per group,
and moves only flags and a node-table index down the sequencer's issue line.
This run built it in a clean checkout of commit dc73fee, from synthesis to
the views, with the clock tree stage of release 1.0, so that the RTL cuts are
measured alone. ``make power`` and ``make power-breakdown`` then ran on its
final database with its SPEF, as in run r17.

Power
-----

::

   POWER load       window ns  internal switching   leakage     cells    macros        annotated
   POWER workload      2417.9    12.638     8.416     0.124    21.178    32.662  496518/497754   99.8%
   POWER quarter       2417.9     5.413     3.405     0.132     8.951    14.627  496518/497754   99.8%
   POWER idle          2116.8     0.933     0.409     0.138     1.480     5.606  496518/497754   99.8%
   FAIL ratio quarter: 42.3% of full load, at most 40%
   PASS ratio idle: 7.0% of full load, at most 15%

By unit, in mW, against run r17 (release 1.0's RTL and tree):

=================  ====================  ====================  ======================
Unit               Full, r17 -> r20      Quarter, r17 -> r20   Idle, r17 -> r20
=================  ====================  ====================  ======================
Groups 0 and 1     6.33 -> 6.38          6.47 -> 6.52          0.04 -> 0.04
Groups 2 to 5      12.46 -> 12.45        0.57 -> 0.19          0.07 -> 0.07
Sequencer          1.55 -> 0.90          1.55 -> 0.90          0.16 -> 0.16
Clock trunk        0.91 -> 1.11          0.91 -> 1.11          0.91 -> 1.11
Hold buffers       0.19 -> 0.16          0.09 -> 0.07          0.00 -> 0.00
Result unit        0.10 -> 0.10          0.10 -> 0.10          0.06 -> 0.06
Other units        0.09 -> 0.09          0.07 -> 0.07          0.04 -> 0.04
Total              21.63 -> 21.18        9.76 -> 8.95          1.28 -> 1.48
Ratio to full                            45.1% -> 42.3%        5.9% -> 7.0%
=================  ====================  ====================  ======================

The two cuts did what they were meant to. The issue line, at 68 flops a
cycle instead of 381, took the sequencer from 1.55 to 0.90 mW at both loads
(the line's registers and gates from 0.46 and about 0.5 mW to 0.05 and
0.16 mW). With reads stopped at group 1 and results on the result clocks,
groups 2 to 5 fell from 0.57 to 0.19 mW at quarter load. The column stores
of groups 2 to 5 no longer read at quarter load either, so the SRAMs' figure
there fell from 18.04 to 14.63 mW (typical-only views, an estimate).

The trunk went the other way, from 0.91 to 1.11 mW at every load. The tree
builder balances levels across clock gates, and the new gates (the six result
gates beside the group gates, and the sequencer's table, source and node-field
gates) have shallow subtrees, so it put more of its BUFx12 delay chains on
the ungated trunk: 99 delay buffers against 73 in release 1.0. That is also
why idle rose from 5.9% to 7.0%. The clock tree stage now builds those chains
from BUFx2 stages (commit 5e900ce), which on this run's placed database took
the trunk from 1.11 to 0.77 mW at the tree stage.

Timing
------

Setup at SS met with 16.3 ps after the routed ECO. Hold at FF failed by
8.3 ps on three inputs of the node table SRAM (``addr_in[6]``,
``addr_in[2]``, ``wd_in[55]``). This run's tree stage was release 1.0's, which
left the table SRAMs' clocks behind their launching registers, since its
estimate had no wire to the SRAM's buffer. The tree stage of commit b5d0f62
times the leads with the wire and gave the table SRAMs 84 to 87 ps of lead at
FF on the same placement. Final cells 148,818, of which 9,143 are hold cells
(869 of them the ring's delay cells), against 145,559 and 8,388 in run r19.
Routing ended with no violation in the router's final report, and global
routing with no overflow.

What was not checked
--------------------

This run was not signed off. Its die (241.6 x 173.9 um, 42,009 um2) was
derived from the larger netlist at 52% and broke the die goal of
41,500 um2, so the floorplan now keeps RTL freeze's outline (commit 337b9d0),
and the release run starts from there.
