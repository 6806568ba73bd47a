Release 1.2
===========

``make release THREADS=8 SIGNOFF_JOBS=8`` ran in a fresh clone of commit 8d7840c with an empty build folder. It ran the flow from the RTL to GDS, the full sign-off with the release bars, the own checks, the power breakdown, the hand-off views with their checks and the comparisons of the changed units with release 1.1. The sign-off record had been renewed before, on the same layout (DEF MD5 c7980401), by a run of its own limited to the checks whose figures moved (bench, size, placement, routing, power, slack, constrained, exceptions, goals), because sign-off refuses to write the record in a release run. The steady-operation estimate and the kit's extra DRC rules ran beside it on the same layout.

Verdict: SIGNOFF PASS with the release bars, 30 checks passed, none failed, not applicable frozen, rebuilt, levels and faults. OWN CHECKS PASS, POWER BREAKDOWN PASS, VIEWS PASS, SPEF PASS, models PASS at both corners, LEF PASS and PIN ORDER PASS against release 1.1. ``make compares`` passed four of the five units and failed on ``compare-tap_interp``, whose gated part, at that commit a k-induction at a depth of 20 cycles, ended without an answer after its 1,800 s limit, so ``make release`` ended with exit 2 after 3,892 s. The proof that closes that part came after (commit fa11c72, run 26) and changes nothing that the flow or sign-off reads. ``make compares`` from a fresh clone of fa11c72 passed all five units in 1,180 s.

Record
------

``runs/signoff.csv`` was renewed at commit 8d7840c. The figures that moved against release 1.1's record: power 42.422 to 31.587 mW (the clock gates and memory enables), synthesis cells 27,406 to 26,712 (the hold multiplexers that became gates), setup slack 0.965 to 0.835 ns and hold slack 0.081 to 0.044 ns (the new trees, below), placed cell area 596,974 to 607,730 um2 and wire length 1.847 to 1.885 m (the gate copies, fuller leaves and hold buffers), timed endpoints 27,220 to 27,427 (the gate enables and copies and the new flops) and excepted endpoints 376 to 374, whose cause was not traced. The release run compared all 20 figures with it and passed.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2
     - release 1.1
   * - cells after synthesis
     - 26,712 (5,202 flops, 71 clock gates)
     - 27,406 (5,193 flops, 19 clock gates)
   * - utilization at the floorplan, outline
     - 45.76%, core 1,880.64 x 1,175.58 um
     - 45.79%, the same core
   * - clock gate copies added by cluster
     - 30
     - none
   * - worst gate enable at placement, ideal clocks
     - +1.869 ns (``u_turn_corr.u_current_gate``, from the core reset synchronizer)
     - +2.373 ns (on release 1.1's RTL, run 24)
   * - worst gate enable after routing, propagated clocks
     - +1.856 ns (``u_turn_corr.u_next_gate``, the same start)
     -
   * - ``core_clk`` leaves and sinks a leaf
     - 772 leaf buffers, 4,754 sinks, 6.3 a leaf, none over 8
     - 1,063 leaf buffers, 4,737 sinks, 4.5 a leaf
   * - global route overflow, router violations
     - 0, 0
     - 0, 0

The synthesis has 694 cells fewer. The enables of release 1.1's hold multiplexers on the correction unit's registers and the lane buffer entries became clock gates, and their 384 flops lose the multiplexer. The blend pipeline, the tap memories' output registers and the filter sum loaded in every cycle before and gain nothing but a gate a group. Nine enable flops were added. The gate copies, the fuller leaves and more hold buffers give 607,730 um2 of placed cells against 596,974 um2.

Every gate enable keeps the 1.5 ns of slack that review row P1 asks at placement. The worst enable paths are the reset terms, from the core reset synchronizer through the reset net's buffers.

Timing and clocks
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure, both modes
     - release 1.2
     - release 1.1
   * - setup slack, slow / typical / fast
     - +0.835 / +2.268 / +2.635 ns
     - +0.965 / +2.358 / +2.685 ns
   * - hold slack, slow / typical / fast
     - +0.286 / +0.134 / +0.044 ns
     - +0.229 / +0.133 / +0.081 ns
   * - ``core_clk`` skew and insertion, slow / fast
     - 0.173 and 1.762 ns / 0.089 and 0.775 ns
     - 0.179 and 1.678 ns / 0.102 and 0.729 ns
   * - ``rx_clk`` skew and insertion, slow
     - at most 0.045 and 1.183 ns
     - at most 0.068 and 0.836 ns
   * - Gray bus latest arrival, slow / fast
     - 2.387 / 0.991 ns
     - 1.897 / 0.788 ns
   * - Gray bus spread, slow / fast
     - 0.597 / 0.238 ns
     - 0.391 / 0.148 ns
   * - static drop, VDD / VSS
     - 0.150% / 0.186%
     - 0.19%

The worst setup path at the slow corner is the crossing from lane 0's buffer entries to the deskew's octet register (``u_lane_rx0.entry_q[71]`` to ``u_lane_deskew.g_lane[0].g_high.octet_q[4]``) under its 6.0 ns bound, with hold buffers of the core side on the read multiplexer. The worst hold path at the fast corner is the delay memory's address (``u_turn_corr.hold_addr_q[5]`` to ``A_ADDR[5]``), since the memory's clock now joins a leaf of other registers. The lane entries now stand behind gates in the ``rx_clk`` trees, which moves the Gray pointers' arrivals, and every bound is kept with room. The clock checks of sign-off measured port skew of at most 0.055 ns at ``core_clk``'s 334 port registers. No leaf drives more than 8 loads (sign-off's fanout check, worst 8 of 8).

Power
-----

Sign-off's power on the locked workload is 31.587 mW at the typical corner, against 42.422 mW (run 21) and the goal of at most 34.0 mW. By class and by the units that moved:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - class or unit
     - release 1.2, mW
     - release 1.1, mW
     - change, mW
   * - clock (trees, gates, clock muxes)
     - 6.801
     - 8.105
     - -1.304
   * - sequential
     - 16.934
     - 23.856
     - -6.922
   * - combinational
     - 7.457
     - 7.547
     - -0.090
   * - macro
     - 0.395
     - 2.913
     - -2.518
   * - ``u_tap_interp``
     - 0.906
     - 4.095
     - -3.189
   * - six tap memories, without the macros
     - 0.189
     - 1.480
     - -1.291
   * - ``u_fir_sum``
     - 1.289
     - 3.054
     - -1.765
   * - ``u_turn_corr`` and the delay memory, without the macro
     - 3.205
     - 3.717
     - -0.512
   * - four lane receivers
     - 1.123
     - 1.319
     - -0.196
   * - ``core_clk`` tree, ungated and behind gates
     - 5.773
     - 7.349
     - -1.576
   * - six filter groups
     - 11.799
     - 11.712
     - +0.087
   * - total
     - 31.587
     - 42.422
     - -10.835

Change 1 saved 4.5 mW against its estimate of 6.0 mW, since the blend pipeline's flops still take their clock for 12 cycles a turn and its logic switches inside the window. Change 2 saved 1.8 mW against 2.1 mW. Change 3 saved about 0.7 mW against 1.5 mW, because the correction datapath's other 264 flops still load in every cycle. The memory enables (change 4) saved 2.5 mW against 0.45 mW: the macros' power model charges far more for a clock edge with the read enable high than the estimate took from it, and the saving rests on that model alone (review row P2). The ``core_clk`` tree, with fuller leaves and its gated flops no longer on ungated leaves, saved 1.6 mW. ``make power-breakdown`` gives every unit.

``make power-steady`` on the release layout gives 38.8 mW for steady operation at the workload's turn length, an estimate, against 51.5 mW for release 1.1 (run 25), 24.7% less. Its window holds the same 24 turns (edges 3,730 to 6,154) and OpenROAD's whole run lies 0.4% above sign-off. By class the estimate is clock 7.06, sequential 20.05, combinational 10.24 and macro 1.44 mW (release 1.1: 8.19, 27.10, 10.45 and 5.74 mW). In steady operation the interpolator takes 1.44 mW (4.38), the filter sum 2.02 mW (4.27), the tap memories with their registers 0.65 mW (5.62) and the delay memory 1.38 mW (2.15).

Views
-----

``make views`` wrote the GDS, LEF, Liberty at both corners, SPEF, netlist, SDC for both modes and the pin order, and their checks passed: VIEWS PASS (452 port bits, 502 pin rows), SPEF PASS (301.295 and 236.732 pF against 269.013 pF nominal, 0.0000% off), and the models against flat timing within 10 ps as written, and under the view constraints within 10 ps but for 28 arcs (slow) and 10 (fast) within their allowance. The LEF's outline and pins and the pin order equal release 1.1's references. Against release 1.1's models 1,677 of 1,690 arcs at the slow corner and 1,679 at the fast one moved by more than 1 ps, because the clock trees are new (integration notes, Changes in release 1.2).

Checks beside the release
-------------------------

The own checks passed: clock trees and Gray buses at both corners as above, the outline, the four-state reset check (33 output bits known after reset on the RTL and the netlist) and the scan shift through eight chains of 650 and 651 flops. Sign-off's mutants passed with 29 of 30 and 19 of 20 (``active_q`` and ``sample_start_q`` without reset survived, run 26). The kit's extra DRC rules, which the release run leaves out at this size, passed on the same layout (DEF MD5 c7980401) in a run of their own, ``signoff run signoff/blff.toml --only drc``, in 2,630 s.

CI (``bash .ci/run``) passed from clean clones of commit f1a2544 (the flow and RTL of the release, before the record) in 454 s and of commit fa11c72 in 464 s: 7 passed, 0 failed each time.

Not run: density, which sign-off does not check, and a release run at commit fa11c72, whose layout and sign-off inputs are those of 8d7840c.
