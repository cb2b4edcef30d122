Run r28: release 1.2 built from synthesis
=========================================

A clean checkout of the project in a folder beside it, so that sign-off
judges the lock, with an empty build folder, built the
release from synthesis on 8 threads. It started at 14:56 on commit a4967e0
and ran ``make final views`` four times, since two flow faults showed on the
way. Each fix was committed, pulled into the checkout, and the stages from
the changed one reran; no stage before the clock ECO ran twice. The
synthesized netlist, floorplan and global route equal those of run r26, and
so does the routed database ``5_route.odb`` (same SHA-256).

.. list-table::
   :header-rows: 1

   * - Commit pulled
     - Stages run
     - Time
   * - a4967e0
     - synthesis to ``5_route.spef`` (detailed routing 58 minutes)
     - 14:56 to 16:47
   * - c13415b (gated port branches in the clock ECO)
     - ``5_clock_eco`` to ``5_vt_eco``, then stopped
     - 16:48 to 17:33
   * - d48191b, e22a096 (hold by the launching flop's VT)
     - ``5_vt_eco`` to the views
     - 17:43 to 18:01

Clock ECO
---------

The stage read 46.7 ps of clock slew at TT on the worst leaf before it, so
no leaf moved. It then hung three gates earlier::

   RESULT gate u_job_queue.u_entry0_gate.u_icg moves from delaynet_198_clk to delay_stage_4, its clock from 493.9 to about 466.4 ps at SS, port registers 61.8 ps after the mean
   RESULT gate u_job_queue.u_entry1_gate.u_icg moves from delaynet_198_clk to delay_stage_4, its clock from 493.8 to about 466.4 ps at SS, port registers 60.8 ps after the mean
   RESULT gate u_result_unit.u_head_gate.u_icg moves from delaynet_124_clk to delaynet_123_clk, its clock from 488.3 to about 459.7 ps at SS, port registers 43.6 ps after the mean
   RESULT 5_clock_eco gated port registers of u_job_queue.u_entry0_gate.u_icg still 54.3 ps after the mean at SS
   RESULT 5_clock_eco gated port registers of u_job_queue.u_entry1_gate.u_icg still 53.2 ps after the mean at SS

The estimate promised 27.5 ps and the extracted wires gave 7.5 ps, since the
new clock net runs from the chain's stage to the gate, about as long as the
chain itself. The router went from 11 to 0 violations in the incremental
pass (30 minutes, with a CI run on the machine).

Hold at FF
----------

The earlier gates made one scan hop short, ``u_job_queue.entry0[88]`` through
an RVT hold buffer to ``u_array.u_seq.g_job_entry[4].entry[29]/SI``::

   hold unmended u_array.u_seq.g_job_entry[4].entry[29]_reg/SI -0.2 ps
   RESULT 5_vt_eco fast setup 282.5 ps (TNS 0.0 ps), hold -0.2 ps (TNS -0.2 ps)

No data cell on it had a slower flavour, and the ECO never swapped flops.
Its hold step now tries the launching flop last, LVT to RVT, while every
pin of the flop keeps 50 ps of setup. A first version missed the flop,
because a path's points begin at the flop's output, and the second took it
from the first point::

   swap u_job_queue.entry0[88]_reg SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R (setup slack 342.9 ps, hold -0.2 ps)
   swap u_array.u_seq.node_count[1]_reg SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R (setup slack 234.6 ps, hold 3.3 ps)
   RESULT 5_vt_eco fast setup 282.5 ps (TNS 0.0 ps), hold 6.4 ps (TNS 0.0 ps)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (runs r23, r24)
     - Release 1.2 (runs r28, r29)
   * - Synthesized cells (sign-off ``size``)
     - 131,948
     - 133,284
   * - Start utilization in the locked outline
     - 52.76%
     - 53.39%
   * - Router violations by iteration
     - 31,985 to 0 in 7
     - 32,586 to 0 in 7
   * - Standard cells as placed
     - 146,877, 19,904 um2
     - 149,538, 20,258 um2
   * - Hold cells (of them the ring's delay cells)
     - 7,267 (868)
     - 8,453 (864)
   * - Final utilization, cells, taps and macros
     - 58.4%
     - 59.3%
   * - Flow's final setup at SS / hold at FF
     - +23.6 / +2.9 ps
     - +28.0 / +6.4 ps

What was not run: a single uninterrupted ``make signoff`` of the final
commit in another clean checkout. The fixed thread count makes each stage
repeat exactly (runs r18 and r25), and the stages before the clock ECO ran
once here, but that repetition was not shown for release 1.2.
