Steady-operation power from committed files
===========================================

The workload run averages its power over 6,266 cycles, of which the first half loads tables with the correction off. Run 21 gave the power of steady operation at the workload's turn length as 52.7 mW, an estimate from a simulation and a power calculation outside the repository. ``make power-steady`` now makes that estimate from committed files (``checks/power_steady.py``, ``checks/power_steady.tcl``, ``checks/power_steady_probe.sv``). It ran on release 1.1's sign-off run and layout (run 23, commit bc5cac7, DEF MD5 20dc74dc).

Method
------

The workload run of the locked testbench is simulated twice on the routed netlist, with a probe beside the bench. The first run dumps the whole workload and marks each swap by the pulse of the active-tap gate of filter group 0. The second dumps only the steady window, the whole turns from the second swap to the last, and stops at its end. OpenROAD, whose power engine sign-off uses, computes the power of both dumps at the typical corner with the layout's parasitics. Sign-off's internal, switching and leakage power of each instance is then scaled by that instance's ratio of window to whole run. The script fails on a missing or unreadable input, a crash, a bench run that does not pass, a turn outside 80 to 1,024 cycles, a window whose swaps differ between the two runs, an unknown value in the window, a clock port that does not toggle at its period, or any pin without activity from the dump. It failed, as it should, on a scan input cut from its net, a dump started one period late, a buffer renamed in the simulated netlist only, the kit's own memory views (below), and, in its first version, a missing or truncated SPEF, a cut line of sign-off's table, a truncated netlist, a wrong swap gate and release 1.0's layout against release 1.1's run.

The kit's memory views give ``A_DOUT`` a clock-to-output arc, across which OpenROAD carries no activity, so 654 pins (the memories' read data, the registers that take it and 7 buffers between) stayed without activity. Sign-off's own views make that arc combinational, and the script reads copies of the kit's views with the same change, after which every one of 120,330 signal pins takes its activity from the dump. The 18 pins between the clock ports and their first cells take the clocks' defined activity.

A first version computed the power in the router instead. The router gives a flop whose output never changes about half the internal power that OpenROAD and sign-off give it on the same activity (3.49 against 6.36 uW for ``u_tap_interp.hold_q``), so the data-driven part of a flop's power weighed too much, and the flops' window ratios came out high. That version reproduced run 21's 52.7 mW within 0.002 mW per unit, which shows that run 21 used the same method with the same error.

Release 1.1
-----------

.. code-block:: text

   window         from edge  to edge    from ns      to ns  cycles     turns
   whole run              1     6267      0.000  47115.306    6267  26 swaps
   steady window       3730     6154  28036.501  46260.133    2424  24 turns

   OpenROAD       internal mW  switching mW  leakage mW  total mW
   whole run           31.019        11.598       0.008    42.626
   steady window       37.460        14.272       0.009    51.740

   class          sign-off mW  steady mW (estimate)  change
   clock                8.105                 8.191   +1.1%
   sequential          23.856                27.104  +13.6%
   combinational        7.547                10.453  +38.5%
   macro                2.913                 5.743  +97.1%
   total               42.422                51.491  +21.4%

OpenROAD's whole run lies 0.5% above sign-off's figure with the layout's parasitics, and 0.03% above it (42.434 mW) with sign-off's own parasitics, which give a steady estimate of 51.490 mW. The estimate is therefore 51.5 mW, 1.2 mW under run 21's 52.7 mW, all of it in flop internal power. Run 21's window edges (3,728 to 6,152) count the cycle in which the swap enable is high, and these the edge at which the taps load, so they lie two apart for the same 24 turns.

Every figure of this record but sign-off's own is an estimate. The whole-run dump holds unknown values on about 2,776 wires before 26.8 us, where sign-off's two-state simulation has known ones, and no event was checked to fall clear of the window's bounds except by hand near its start.
