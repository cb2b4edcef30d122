Run r26: the first layout of release 1.2
========================================

Commit 048cc11 (the column-slot RTL, with release 1.1's flow) was laid out
from synthesis to the final database in a scratch checkout, on 8 threads,
to see early whether the new netlist closes in the locked outline. One flow
fault showed on the way, and sign-off's timing checks on the result found
one failure. Both fixes went into the flow before the release build.

The tree stage first stopped::

   Error: clock_tree.tcl, 604 chain 2 does not end on scan_out[2]

Its chain walk follows each flop's QN to the next SI, and repair had put
two buffers (``load_slew1123``, ``wire1122``) between
``u_config.u_compute.copies_stale_reg`` and the next flop of chain 2. The
walk now looks through up to three buffers for the next SI (commit
a4967e0), and the run went on from the tree stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.1 (run r21)
     - This run
   * - Start utilization
     - 52.76%
     - 53.39%
   * - Setup at SS after placement
     - -2.4 ps
     - +10.5 ps
   * - Setup / hold at SS after the tree and repair
     - +0.4 / +21.3 ps
     - +3.7 / +15.8 ps
   * - Buffers after the tree and repair
     - 18,944
     - 20,354
   * - Global route: overflow, setup at SS, hold at FF
     - 0, +1.6 ps, +13.1 ps
     - 0, +3.3 ps, +13.8 ps
   * - Router violations by iteration
     - 31,985, 3,826, 2,061, 35, 3, 3, 0
     - 32,586, 4,057, 2,296, 94, 7, 7, 0 (42 min)
   * - Final setup at SS / hold at FF
     - +23.6 / +2.9 ps
     - +28.0 / +4.9 ps
   * - Standard cells (without fill and taps)
     - 146,877
     - 149,538, 20,258.4 um2

The clock ECO of that flow, which still judged 62 ps at SS, found no leaf
over its limit (53.2 ps at SS on the worst leaf).

``signoff run signoff/sga.toml --only timing`` on the final database::

   PASS  slack        42 of 42 items passed, 730 s
   FAIL  clocks       15 of 16 items passed, 1496 s
           fail port_skew/func/SS/clk: 0.061841 ns (at most 0.0588), u_job_queue.entry0[80]_reg/CLK at 0.5911, mean 0.5293; 67 of 342 port registers over
   figures: period_ns=1.176 setup_slack_ns=0.027984 hold_slack_ns=0.004886

The late registers are the two job-queue entries, which are port registers
behind their own clock gates. The capture path of ``entry0[80]`` shows the
gate at the end of a chain of delay stages that the tree builder laid to
match the row groups::

   1543.2 ^ clkbuf_leaf_3_clk/Y (BUFx8_ASAP7_75t_L)
   1562.1 ^ delaybuf_195_clk/Y (BUFx2_ASAP7_75t_L)
   1578.8 ^ delaybuf_196_clk/Y (BUFx2_ASAP7_75t_L)
   1595.4 ^ delaybuf_197_clk/Y (BUFx2_ASAP7_75t_L)
   1613.3 ^ delay_stage_4_buffer/Y (BUFx2_ASAP7_75t_L)
   1637.2 ^ delaybuf_198_clk/Y (BUFx12_ASAP7_75t_L)
   1662.4 ^ u_job_queue.u_entry0_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   1692.6 ^ clkbuf_0_u_job_queue.entry0_clk/Y (BUFx12_ASAP7_75t_L)
   1724.5 ^ clkbuf_3_5__f_u_job_queue.entry0_clk/Y (BUFx12_ASAP7_75t_L)
   1726.9 ^ u_job_queue.entry0[80]_reg/CLK (SDFHx1_ASAP7_75t_L)

The tree stage's port step had seen them at 66.1 ps from the mean, but it
moves only free port registers, and a gated branch has no earlier level of
its own (its log: "port registers on clknet_3_0__leaf_u_job_queue.entry0_clk
stay, since their branch has no earlier level"). In release 1.1 the same
entries sat 49.5 ps from the mean; the larger sequencer moved them.

The fix is a routed one (commit c13415b): the clock ECO now moves the clock
input of a gate whose port registers end more than 35 ps after the mean up
the buffers that feed it, and routes the two clock nets again. A trial of
it on this run's routed database chose::

   RESULT gate u_job_queue.u_entry0_gate.u_icg moves from delaynet_198_clk to delay_stage_4, its clock from 493.9 to about 466.4 ps at SS, port registers 61.8 ps after the mean
   RESULT gate u_job_queue.u_entry1_gate.u_icg moves from delaynet_198_clk to delay_stage_4, its clock from 493.8 to about 466.4 ps at SS, port registers 60.8 ps after the mean
   RESULT gate u_result_unit.u_head_gate.u_icg moves from delaynet_124_clk to delaynet_123_clk, its clock from 488.3 to about 459.7 ps at SS, port registers 43.6 ps after the mean

That trial was stopped in its routing, so its effect was measured only in
the release build (run r28), whose routed database is the same as this
run's.

What was not run here: the views, the power runs and the sign-off checks
other than timing.
