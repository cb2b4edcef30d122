Run r21: release 1.1 built from a clean checkout
================================================

A clean checkout of commit cae0344 ran synthesis to placement, and the same
checkout, brought forward to commits 5e900ce and then 337b9d0, ran the rest
to the views (``make views``, 8 threads). Only flow files changed between
those commits, and a stage reruns only when the content of its inputs
changes, so the floorplan and everything after it were built with the flow
of commit 337b9d0: RTL freeze's outline, the tree stage's port-register set
and SRAM lead step, and the trunk's delay chains of ``BUFx2`` stages. The
checkout then took commit 3c310bf, which adds the views of this run
under ``views/`` and changes no input of the flow, and ran the recorded
sign-off (run r22).

Tree stage
----------

::

   RESULT port registers 342, worst 40.4 ps from the mean of 540.8 ps at SS
   RESULT trunk delay chains 15, buffers 70, BUFx2_ASAP7_75t_L now: 70
   RESULT trunk delay stages added 8, removed 0, worst chain off its old delay by 13.4 ps at SS
   RESULT port registers with the delay stages, worst 50.3 ps from the mean of 538.9 ps at SS
   RESULT SRAM u_base_mem.u_macro on delaynet_218_clk, clock 263.9 ps at FF, launch mean 319.6 ps, lead 55.7 ps after 3 timing passes
   RESULT SRAM u_node_table.u_macro on delaynet_217_clk, clock 251.7 ps at FF, launch mean 319.9 ps, lead 68.2 ps after 3 timing passes

The ungated trunk at the tree stage (clock activity only, TT, placement
estimate) is 0.742 mW in 150 cells, 76 of them ``BUFx2``, against 1.115 mW
in 157 cells with release 1.0's tree stage on the same RTL (run r20's tree
database). The delay chains come out 13.4 ps off their old delay at worst,
and that moved the worst port register from 40.4 to 50.3 ps off the mean.
The registers that sit furthest out are on gated leaves (the job queue's
entry registers, and chain ends in merge lanes and rows), whose branches have
no earlier level, so the port step cannot move them. A second pass of the
port step after the chains was tried on this placement and changed nothing,
so it was left out. In run r20 the same figure moved from 56.1 ps at the tree
stage to 57.1 ps on the routed database.

Every SRAM now leads its launching registers by 50 ps or more at FF at the
tree stage: the column stores by 50.3 to 63.3 ps, the base memory by
55.7 ps and the node table by 68.2 ps. Release 1.0's column stores had 21 to
31 ps, and its table SRAMs were late.

Timing through the flow
-----------------------

=====================  ==================  ==================
Stage                  Setup at SS         Hold at FF
=====================  ==================  ==================
3_place                +21.1 ps            not timed
4_cts                  +0.4 ps             +10.1 ps
5_1_global_route       +1.6 ps             +13.1 ps
5_vt_eco               +23.6 ps            +5.6 ps
6_final                +23.6 ps            +5.6 ps
=====================  ==================  ==================

Detailed routing ended with no violation in the router's final report
(``router violations 0``, the stage's new count). The routed ECO moved
26,939 SLVT cells to LVT for leakage and swapped 23 cells for setup, and
needed no swap for hold.

The final database holds 146,877 standard cells (without fill and taps),
of which 7,267 are hold cells (868 of them the ring domain's delay cells),
against 145,559 and 8,388 in run r19 and 148,818 and 9,143 in run r20.
The synthesized netlist has 131,956 cells against 129,648 for release 1.0.

Run r20 had failed hold at FF on the node table's inputs by 8.3 ps with
release 1.0's tree stage. With the leads now timed with their wire, no SRAM
input is among the worst hold paths.

What was not checked
--------------------

The flow of this run was started on commit cae0344 and carried forward
through three commits, not started on one commit. Each carried-forward
stage kept its inputs' content, which the stage hashes show.
