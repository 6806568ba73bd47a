Placement with scan on the planned floorplan
============================================

The first run of the flow through placement, on the netlist of run 01, with 8 threads. Every stage from synthesis to the placed picture took 29 s in all.

The floorplan stage sized the core from the netlist's cell area with the scan flops counted (539,193 um2, of which 75,399 um2 is the estimated growth to scan flops) and the macros (474,588 um2).

.. code-block:: text

   floorplan core_width_um 1880.64
   floorplan core_height_um 1175.58
   floorplan die_width_um 1920.96
   floorplan die_height_um 1220.94
   floorplan utilization_pct 45.85
   floorplan corridor_um 81.20

The utilization falls just under 46% because the core height is rounded up to whole rows. The corridor of 81.2 um is above the 60 um minimum, so the plan's fallback is not needed.

Scan stitching by location made eight chains of 647 and 648 flops with ten lockup latches, and 745 buffers carry ``scan_en`` to 5,200 pins with a fanout of at most 8. No chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - group
     - WNS (ns)
     - TNS (ns)
   * - core_clk
     - 1.131
     - 0
   * - rx_clk0 to rx_clk3
     - 6.113 to 6.620
     - 0
   * - cfg_clk
     - 17.765
     - 0
   * - asynchronous (recovery)
     - 1.876
     - 0
   * - path_delay (crossings)
     - 1.801
     - 0

Timing is by the slow corner with scan flops, clock gates, 5% derates and the setup uncertainty, but with ideal clocks, so the tree's insertion delay and skew are still to come. The placed utilization is 47.8% after repair. The placed-design check passed 77 of 77 items on this run.

Without help the placer put the ``mon_out`` stage about 877 um from its pins. The stage registers are now fenced next to their pins during global placement, which brought that distance to about 166 um.

The picture shows the standard cells gathered in the middle of the core rather than along the memory rows. Timing meets by a wide margin, so this was left as it is, to be judged again at global route.

The placed-design check was seen to fail on bad inputs: the unstitched database failed four items (chains, coverage, scan enable tree, keep-outs), a copy with memory 4 turned from MX to R0 failed three (south row and two keep-outs), and a missing database stopped the check with a non-zero exit.

Not run here: clock trees, hold, routing.
