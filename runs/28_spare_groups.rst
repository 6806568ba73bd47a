Spare groups
============

Release 1.3 places 57 groups of 16 spare cells over the standard-cell area, as the plan sets out (Release 1.3, Spare groups). This run covers the new ``spares`` stage between placement and the clock tree, the first sign-off trial with spares, a fault that the scan shift check found and the own spare check that was changed after it. The figures come from the flow's reports, sign-off runs limited to the checks named, and the own checks.

Placement
---------

Each group's cells start at their grid point and are legalized with every other instance locked, so only the spares move. Legalization moved a spare by 32.0 um at most, and the placed wire length did not change (1,657,036.7 um before and after). The 912 cells take 15,099.4 um2, 0.68% of the core, so utilization is 45.76% counted at the floorplan and 46.44% with spares. Group ``spare_6_0`` moved 19 um north of its point, and the worst array site, at (1,327.92, 156.87) um, lies 190.98 um (Manhattan) from it, against the limit of 200 um.

Each spare flop joins a chain after the nearest flop of its domain whose chain successor is a flop of the same domain. The chains grew from 5,202 to 5,316 flops (679, 660, 662, 660, 661, 660, 660 and 674). Most links are under 90 um. The two flops of ``spare_0_1`` stand in the lane strip at the west edge, where the nearest ``core_clk`` flop with a ``core_clk`` successor lies 258 to 262 um away, and their chain wires are that long.

Reset polarity
--------------

The first version took each domain's reset from the first gate behind the synchronizer's second stage. In the lanes and at the register port that gate is a NOR with ``test_mode`` whose output is the inverted reset, and the registers take it through an inverter. Ten spare flops were therefore held in reset. The layout passed the trial below and the spare check of that time, which traced the reset back to the synchronizer but not its polarity. The scan shift check failed:

.. code-block:: text

   chain 0  length 679  measured -1  bits 759  FAIL: 348 wrong, first at cycle 687 (expected 1, seen 0)
   SCAN SHIFT FAIL: 1 of 8 chains

The stage now takes the reset net that most registers of the domain take, registers without a reset (whose pin climbs to a tie cell) left out, and checks that it lies within eight gates of the synchronizer. The spare check now fails a spare flop whose reset net differs from its domain's registers', and it failed the old layout in item 4 (``spare_lane0_flop0 is reset by net _00831_, and the registers of lane0 by ...``). With the fix all eight chains shift.

Sign-off trial
--------------

Before the full flow was judged, the routed layout with spares and plain fill went through sign-off's logic and timing checks (``--only structure,equiv,rtl,crossings,constrained,electrical,slack,clocks,sdc,exceptions,placement``). All 11 passed, with no new entry in the configuration. The structure check accepts the spare cells' constant, unloaded outputs and their registers with constant next state as they stand, so no ``[[allow]]`` entry was added, since an entry that matches nothing would only widen the check. Setup slack was +0.822 ns and hold slack +0.074 ns, and the excepted endpoints stayed at 374, the same endpoints as release 1.2's. A second trial (``--only gatesim,power,ir,grid,routing,antenna,drc,lvs,corners,parasitics,macros,size,placement``) passed every check it finished, with 32.52 mW on the workload, of which the spare cells took 0.64 mW. It was stopped before its DRC ended, when the decap fill changed the layout.

Own checks
----------

``make check-spares`` reports from the final layout and passes. ``make check-spares-faults`` builds two bad layouts from it and requires the check to fail on each in the right item:

.. code-block:: text

   group fault: the check failed in item 1 as it must
       problem: spare_4_2 is missing
   gate fault: the check failed in item 4 as it must
       problem: spare_2_3_flop0 is clocked through gate g_fir\[0\].u_fir_group.u_shadow_gate.u_gate
   SPARES FAULTS PASS: the check failed on every faulty layout

The own timing checks stopped at first on the 741 output pins that the spare cells leave on no net (627 gate outputs and 114 ``Q_N``), which the parasitic annotation counts as drivers without parasitics. Such pins are now counted apart. The clock tree check now also reports each clock's leaves and fails a leaf over the fanout limit of 8. It failed as it must on a layout with two flops moved onto a full ``core_clk`` leaf (``checks/clock_leaf_fault.tcl``, a leaf of 10 loads).

Not run
-------

The trials were not run with the kit's extra DRC rules, and the second trial's DRC did not finish. The figures of the released layout, with decaps, are in run 31.
