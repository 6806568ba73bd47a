Layout of release 3.2
=====================

The mended RTL went through release 3.0's flow (``make taps32-final``, eight threads). Synthesis gave 35,242 cells and 6,286 flops against 34,040 and 6,333, and the floorplan 58.55% against 58.08%. Every stage from synthesis to global route takes about a minute, so each idea was judged at global route, where the flow stops unless the overflow is zero.

The gap beside the delay memory
-------------------------------

The first run stopped at global route with 18 tracks of overflow, on Metal2, in the 20 um between the delay memory and the die's east edge (x 1,900.8 to 1,920.96 um, y 547 to 670 um). The drive and DAC pins stand in one column from 322 to 1,063 um, which the memory crosses, and the placer had put channel 1's drive registers beside the pins of ``dac0_out`` and channel 0's DAC registers beside those of ``drive1_in``. Release 3.0's layout sent 52 nets through the gap, this one 64. The runs after it:

.. list-table::
   :header-rows: 1

   * - change
     - overflow (tracks)
     - setup at global route (ns)
     - where
   * - release 3.0's flow
     - 18
     - +0.717
     - the gap
   * - drive and DAC registers in front of their pins
     - 9
     - +0.701
     - the gap
   * - and the delay memory's write data registers in front of its pins
     - 10
     - +0.525
     - the gap
   * - a region for the correction unit south of the memory
     - 542, then 52 with the region 250 um deep
     - -1.207, +0.133
     - the memory's west end, round which the crossing wires went
   * - drive and DAC registers, release 2.1's layer adjustments (Metal2 0.2)
     - 2
     - +0.471
     - both ends of the gap, on Metal4
   * - and a region for each channel's registers on one side of the memory
     - 4
     - +0.613
     - the south corridor's mouth, where 78 hold buffers of ``mon_out`` had been set
   * - release 2.1's adjustments, drive registers and ``dac1_out``'s registers in front of their pins
     - 0
     - +0.567
     -

The last row was kept, but the next small RTL change (the synchronizer, below) put 2 tracks back at both ends of the gap: at 20 um the gap was at its capacity. The delay memory now stands its halo, 10 um, back from the core's edge, which cuts every row beside it and leaves 30 um of routing: 0 tracks, +0.369 ns at global route. A change of the routing layers' reserve inside the gap alone (``set_global_routing_region_adjustment``) reduced its capacity further (249 tracks) and was dropped.

Crossings and slew
------------------

A run of sign-off's ``slack``, ``electrical`` and ``crossings`` on that layout gave setup +0.715 ns and hold +0.035 ns, and two failures:

.. code-block:: text

   fail reset/core_rst_n: ... logic between stage 1 (u_core_reset_sync.stage1_q) and u_core_reset_sync.stage2_q
        takes u_core_reset_sync.memory_stage2_q, u_core_reset_sync.stage2_q ...
   fail slew/func/slow_1p08V_125C: 14 pins over; worst u_fir_sum.g_level[1].u_sum_gate.u_gate_4/SCE 2.923 ns (at most 2.507)

The synchronizer was changed so that nothing stands between its stages (run 57). The slew came from the placement step that sets each clock gate at the median of its registers and copies it for each cluster of them: the copies stay on the scan enable leaf of the original, and the leaf of ``fir_sum``'s first sum gate, a single buffer, reached six gates from x = 455 to 1,641 um. A gate farther than 150 um from the buffer of its leaf now takes the nearest leaf (60 gates). The first form moved all 134 gates and left 1 track at the gap between memories 0 and 1, where the register port's wires come down, and a round of rerouting the nets through the cells over capacity left it there, so only the far gates move.

Result
------

.. code-block:: text

   route_global   overflow_tracks 0, setup_wns_ns 0.609
   final slow     setup  core_clk   0.591
   final fast     hold   core_clk   0.079
   route          Number of violations = 0
   check_placed   106 passed, 0 failed (delay.place: 10.0 um from the east edge, between the rows)
   sign-off       PASS crossings 8 of 8, PASS electrical 19 of 19, PASS slack 36 of 36
                  setup_slack_ns=0.6829 hold_slack_ns=0.092046

The final DEF's MD5 is e60500f0.
