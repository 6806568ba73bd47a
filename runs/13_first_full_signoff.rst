First full sign-off
===================

``make signoff`` ran from an empty build folder with 4 threads for the flow and 4 cores for sign-off. The flow reached the GDS in under 4 minutes, and sign-off took 57 minutes with the extra DRC rules on. Every check passed except the run record:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 475 s
   PASS  routing      6 of 6 items passed, 593 s
   PASS  lvs          11 of 11 items passed, 1907 s
   PASS  ir           2 of 2 items passed, 2523 s
   PASS  drc          3 of 3 items passed, 3416 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for blff: run once with --record, and commit it
   SIGNOFF FAIL blff (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The record check compares each run's main figures with ``runs/signoff.csv``, which does not exist yet. The RTL was still changing during this run, so no record was written. ``make signoff SIGNOFF_ARGS=--record`` writes it from the frozen design.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner (ns)
     - 1.029 (flow 0.854)
   * - hold slack, fast corner (ns)
     - 0.082 (flow 0.069)
   * - hold slack, slow corner (ns)
     - 0.284 (flow 0.198)
   * - placed cells, fill left out
     - 33,737
   * - cell area (um2)
     - 600,514
   * - utilization
     - 48.6%
   * - die
     - 1,920.96 x 1,220.94 um, 2.345 mm2
   * - wire length (um)
     - 1,881,200 on Metal2 to Metal5
   * - router and DRC markers
     - 0 and 0
   * - power, workload (mW)
     - 42.7
   * - static drop, worst rail
     - 0.19% (2.2 mV)
   * - core_clk mean clock arrival, slow corner (ns)
     - 1.59
   * - test_clk mean clock arrival in shift, slow corner (ns)
     - 2.33

The drop is taken with 375 feed points, where the chip's TopMetal2 straps cross the block's TopMetal1 straps (``signoff/blff.power.toml``). The pitch of 150 um comes from the integration notes. The offset of the chip's straps is not known, so its VDD straps are taken to lie 75 um above the south edge of the die and its VSS straps half a pitch above those.

The flow's own slack lies within 0.2 ns of sign-off's, on the safe side at the slow corner. Sign-off's clock skew figure of 0.98 ns is that of ``test_clk`` in shift mode, which reaches the lane trees and the core tree through their own test muxes. The functional trees keep to their limits (run 10).

The flow was then run again on the later RTL. Global routing left no overflow, and the quick run (slack and electrical) passed with 0.965 ns of setup slack and 0.081 ns of hold slack.

Not run here: the project's own checks (Gray buses, skew by the specification's count of sinks, scan shift, four-state reset), which have their own targets.
