Run r23: routed clock ECO on release 1.1's database
===================================================

A clean checkout of commit f1f1760 was given a copy of run r21's build
folder, and the new stages of commit 1771f4a ran on it: ``5_clock_eco``
after detailed routing, then ``5_vt_eco`` on its parasitics, finishing and
the views (``make final views``, 8 threads). Every stage up to ``5_route``
kept its inputs' content and did not rerun. The copied build's
``5_route.spef`` was extracted again because the checkout's
``flow/extract.tcl`` was newer than it (that rule goes by date, and the SPEF
carries its date, so the first trial of the stage also reran ``5_vt_eco``).

Clock ECO
---------

Run r22 failed sign-off's clock slew at TT on one leaf of the free
registers' tree. The stage reads the routed database with its parasitics,
finds every leaf that drives a flop over 62 ps of clock slew at SS, moves it
to its flops' centre, legalises only that leaf with every other cell
locked, and routes its nets again with the incremental global router and
the detailed router. It then saves the database, extracts its wires and
stops the flow if a leaf is still over the limit::

   RESULT 5_clock_eco_before flop clock slew at SS worst 74.3 ps on clknet_4_7_0_clk_regs, 1 leaf nets over 62 ps
   RESULT leaf clkbuf_4_7_0_clk_regs (BUFx12_ASAP7_75t_L, 23 flops, 74.3 ps at SS) moves from (34.3, 104.2) um to its flops' centre
   RESULT leaf clkbuf_4_7_0_clk_regs placed at (9.8, 113.1) um
   RESULT router violations 0 (817 s)
   RESULT 5_clock_eco slow setup 23.1 ps (TNS 0.0 ps), hold 14.5 ps (TNS 0.0 ps)
   RESULT 5_clock_eco fast setup 308.6 ps (TNS 0.0 ps), hold -2.2 ps (TNS -2.2 ps)
   RESULT 5_clock_eco flop clock slew at SS worst 54.2 ps on port_clock_11, 0 leaf nets over 62 ps (898 s)

Legalisation moved the leaf by 0.3 um. Detailed routing went from 30
violations after its first pass to 3, 1 and none after its fourth; the
stage took 15 minutes in all.

The leaf's flops now take their clock about 10 ps earlier at FF, so the
hold path from the graph loader's ``window_valid_q`` through one ``AND4x1``
to ``decode_error[2]`` fell from +9.5 ps (run r21) to -2.2 ps on the cells
as routed. The threshold-voltage ECO therefore follows the clock ECO and
times the ECO's parasitics. After its leakage recovery the path stood at
-0.1 ps, and its hold pass moved that ``AND4x1`` from LVT to RVT::

   RESULT threshold-voltage swaps for setup 23
   RESULT threshold-voltage swaps for slew 0, pins still over 0
   RESULT threshold-voltage swaps for hold 1
   RESULT 5_vt_eco slow setup 23.6 ps (TNS 0.0 ps), hold 14.6 ps (TNS 0.0 ps)
   RESULT 5_vt_eco fast setup 308.5 ps (TNS 0.0 ps), hold 2.9 ps (TNS 0.0 ps)

The hold margin at FF is therefore 2.9 ps on that path, against 5.6 ps in
run r21. The next worst hold path is 5.7 ps.

The first trial of the stage (an earlier form of the script, on the database after the
threshold-voltage swaps) moved the same leaf to the same place and gave the
same slew; it left that hold path at -0.1 ps with nothing after it to mend
it, which is why the order of the two ECOs was changed.

The check's failure on a bad input
----------------------------------

``make clock-slew-bad`` runs the same check, alone, on the routed database
before the ECO (``5_route.odb`` and its SPEF). It must fail there, and it
did (run r24's checkout, after the sign-off run)::

   RESULT check flop clock slew at SS worst 74.3 ps on clknet_4_7_0_clk_regs, 1 leaf nets over 62 ps

Clock tree after the ECO
------------------------

``make clock-report`` on the final database (extracted, clock arrival at
the clock pins in ps):

======================  =====  ==========================  ==========================
Sinks                   Count  SS: min, mean, max          FF: min, mean, max
======================  =====  ==========================  ==========================
All registers           19369  472.9, 530.2, 625.1         263.5, 294.2, 335.9
Gated registers         19183  472.9, 529.4, 601.2         263.5, 293.9, 328.0
Free registers            186  528.2, 604.4, 625.1         277.2, 321.9, 335.9
Port registers            342  485.3, 558.5, 579.7         268.5, 306.1, 320.3
======================  =====  ==========================  ==========================

Against run r21, only the free registers changed: their latest arrival fell
from 626.1 to 625.1 ps at SS and from 341.2 to 335.9 ps at FF.

Final database
--------------

146,877 standard cells without fill and taps, 19,904.3 um2, 868 delay
cells, as in run r21: the ECO moved one buffer and swapped one cell's
threshold voltage.

What was not checked
--------------------

The flow ran on a copied build folder, from the stage ``5_clock_eco`` on,
not from synthesis. The 62 ps limit at SS stands for 60 ps at TT by the
ratio of one leaf's two figures in run r22, not by a TT timing view in the
flow.
