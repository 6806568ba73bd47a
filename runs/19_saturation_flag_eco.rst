Saturation flags by ECO
=======================

Release 1.1 adds bits 11 to 8 of ``FLAGS`` for a clipped output sample and a saturated filter result of each channel. The specification, the reference model and the generated cases came first, then the RTL. The layout change was made on the routed database of release 1.0 by the ECO stages, and ``make signoff SIGNOFF_ARGS=--record`` on commit 3722462 signed it off with the full rule set, the kit's extra DRC rules included.

Function
--------

The model predicts the new bits of every ``FLAGS`` read, and the ``registers`` and ``saturation`` runs now expect them. A new ``flags`` run clips each channel at both rails, saturates each filter output at both rails with finished slices, runs two turns of a tap set (+2047, +2047, -2047, -2047 in one group) whose partial sums saturate while every finished sum is 0, clears each bit with a write of one, and clears both clip bits while both channels keep clipping. All eleven runs pass in Verilator, 1.9 s of simulation, and in the simulator. The unit benches of the register file and the correction unit check each new bit, the clear in the very cycle of an event, and the clip event in a core reset.

Each new check was seen to fail on a bad input: eight changed models against the model's own tests, nine regenerated expectations against the ``flags`` run (for example a clear that beats a new event failed at cycle 2584), two wrong expected values in the other runs, and reversed expectations in the unit benches.

Synthesis of the new RTL gave 27,406 cells with 5,193 flops, eight flops more than release 1.0 and named as in the RTL: ``u_turn_corr.g_channel[c].clip_q``, ``u_fir_sum.saturated_q[c]`` and ``u_reg_core.flags_q[11:8]``.

ECO
---

``make start`` copied the committed files, took the RTL change back out with ``eco/saturation_flags.patch``, found the layout stages' files equal to those of release 1.0 (``eco/release_1_0.sha256``) and rebuilt the layout in 106 s. Its DEF has the MD5 of release 1.0, 7f92d55b. The ECO stages then took 6, 11 and 9 s.

The change in ``eco/saturation_flags.tcl`` names 26 cells: the eight flops, a gate at each event flop's input, a buffer, four clear gates and four set gates for the sticky bits, a read select and four read terms. The clip events take the two existing rail selects of each channel's subtraction, the filter events the existing overflow select of each channel with the slice-valid flag one stage before the output, and the read terms are ORed onto the existing next state of ``rdata_q[11:8]``. No start cell lost its loads, so none was removed.

Each cell went into the filler run nearest its anchors, 1.9 to 38.8 um away, and each run was filled again around it: 69 fillers were removed and 37 added. Each flop was spliced between two neighbours of one chain, both ungated ``core_clk`` flops and no synchronizer stage, at most 43.6 um away, and joined the clock leaf of one of them. Chains 3, 4, 6 and 7 grew to 649, 651, 650 and 650 flops. The clock leaves, reset and scan enable nets that the flops joined stay within the fanout limit of 8.

.. code-block:: text

   scan u_turn_corr.g_channel[0].clip_q  after u_turn_corr.g_channel[0].result_q[3]
   scan u_turn_corr.g_channel[1].clip_q  after u_turn_corr.g_channel[1].drive_q[15]
   scan u_fir_sum.saturated_q[0]         after g_fir[5].u_fir_group.product0_q[11]
   scan u_fir_sum.saturated_q[1]         after g_fir[5].u_fir_group.product1_q[17]
   scan u_reg_core.flags_q[8]            after u_reg_core.lane_latency_q[3]
   scan u_reg_core.flags_q[9]            after u_tap_interp.difference_q[15]
   scan u_reg_core.flags_q[10]           after u_reg_core.state_q[1]
   scan u_reg_core.flags_q[11]           after u_reg_core.frame_age_q[4]

Hold repair in both modes on the extracted routes found nothing to repair, and the antenna repair and check found no violation. Every path through the new cells meets timing with room (``build/eco/route/blff.eco_paths.txt``):

.. code-block:: text

   slow        setup   44 endpoints, worst slack   2.229 ns at u_turn_corr.g_channel[1].clip_q/D
   fast        hold    44 endpoints, worst slack   0.163 ns at u_turn_corr.g_channel[0].clip_q/SCD
   slow_shift  setup   36 endpoints, worst slack  33.737 ns at u_turn_corr.g_channel[1].clip_q/D
   fast_shift  hold    36 endpoints, worst slack   0.163 ns at u_turn_corr.g_channel[0].clip_q/SCD

The longest new wire, from ``u_turn_corr.g_channel[0].clip_q`` at the east edge to ``u_reg_core.flags_q[8]``, carries 0.10 pF with a slew of 0.62 ns, and that path has 5.72 ns of setup slack at the slow corner.

Mutants
-------

The mutants of this run's sign-off drew one change in the new logic, the clip condition of channel 1, which the ``monitor`` run caught. Six more draws with other seeds (``signoff run --only bench,coverage,mutants --seed N``, N from 1 to 6, in ``build/signoff/verif_mut_seedN``) drew one more, ``u_turn_corr.g_channel[0].clip_q`` without its reset, which survived. It cannot show at a port: the clock runs in a core reset, and the event flop reloads from the subtraction, which the reset has cleared, at the first edge, while the sticky flop is still held. The unit bench ``turn_corr_reset_tb`` catches it at the unit's ports, outside sign-off. No draw took the sticky flops or the filter's saturation event.

The same draws left survivors in the logic of release 1.0 too, and two of them stayed under the bar of 85% for all mutants (25 and 24 of 30): the test-mode clock muxes, reset synchronizer stages, flops without reset, the register port's acknowledge, ``aborted_q`` and others. Release 1.0 passed its bars with the default draw, and these survivors have no better tests yet.

What failed on the way
----------------------

- The first sign-off could not read the netlist, because each new net had the name of the cell that drove it. The nets were renamed, and the edit stage now stops on a net named like a cell.
- The first [frozen] table listed the new cells as ``eco_*`` and the 69 removed fillers. Sign-off refused those 70 entries as matching no change: the placement item counts start cells that moved or went and takes filler for no cell, and only the clock tree sees new cells, the flops. The table now names the eight flops.
- The first route bridged 49 nets that the change did not touch, among them the register port's input nets. The antenna repair, with the flow's margin of 10%, acted on the detailed routes of release 1.0, which are within the rule but not within the margin. The LEF then differed from release 1.0's in the antenna areas of those pins (174 lines of difference). The route stage now holds every untouched signal net and limits the repair to the change, after which 13 untouched nets were still moved aside by the router, no port net among them, and the LEF is equal.
- Hold repair with a margin of 0 padded two start endpoints that meet hold narrowly. The margin is now just under 0, so that only a failing path is repaired.
- The chain walk that writes the chain list stopped where scan paths run through pairs of functional inverters, and now follows them.

Sign-off
--------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 136 s
   PASS  slack        36 of 36 items passed, 169 s
   PASS  frozen       7 of 7 items passed, 237 s
           note: clock_tree: frozen.except allows 8 changes
   PASS  rtl          7 of 7 items passed, 471 s
   PASS  drc          3 of 3 items passed, 2822 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS blff: 30 passed; not applicable: rebuilt, levels, faults, record
   OWN CHECKS PASS

The frozen check counted 26 cells added and none removed, resized or moved, and 87 nets rerouted. Its own count takes in the 48 nets whose pins the change moved, the 13 that the router moved aside and the nets of the new cells. The slack of every mode and corner equals that of run 18 to the picosecond, the clock tree moved by 2 ps, and ``runs/signoff.csv`` was renewed because the cell count, cell area, wire length, power and endpoint count grew with the new logic.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - run 18, release 1.0
     - run 19
   * - setup slack, func, slow / typical / fast
     - +0.965 / +2.358 / +2.685 ns
     - +0.965 / +2.358 / +2.685 ns
   * - hold slack, func, slow / typical / fast
     - +0.229 / +0.133 / +0.081 ns
     - +0.229 / +0.133 / +0.081 ns
   * - setup slack, shift, slow / typical / fast
     - +17.178 / +17.830 / +18.161 ns
     - +17.178 / +17.830 / +18.161 ns
   * - hold slack, shift, slow / typical / fast
     - +0.229 / +0.133 / +0.081 ns
     - +0.229 / +0.133 / +0.081 ns
   * - core_clk skew and insertion, slow
     - 0.177 and 1.676 ns
     - 0.179 and 1.678 ns
   * - Gray bus latest arrival and spread, slow / fast
     - 1.897 and 0.391 / 0.788 and 0.148 ns
     - 1.897 and 0.391 / 0.788 and 0.148 ns
   * - cells after synthesis, placed cells
     - 27,343 and 33,454
     - 27,406 and 33,480
   * - cell area, wire length
     - 596,283 um2, 1,839,260 um
     - 596,974 um2, 1,846,934 um
   * - power, workload
     - 42.4 mW
     - 42.4 mW
   * - static drop, worst rail
     - 0.19%
     - 0.19% (2.3 mV)
   * - coverage, lines and branches
     - 99.7% and 99.6%
     - 99.7% and 99.6%
   * - mutants caught, all and control
     - 29 of 30 and 18 of 20
     - 30 of 30 and 18 of 20
   * - scan chains
     - 648 to 649 flops
     - 648 to 651 flops, all flushed
   * - DRC with the kit's extra rules, LVS
     - clean (run 17)
     - clean

Not checked here: the views, which ``make views`` wrote from the same layout with the LEF equal to release 1.0's, and the release bars, both in run 20.
