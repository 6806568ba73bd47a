Sign-off pass
=============

``make signoff SIGNOFF_ARGS=--record`` ran on commit 7903ebc from an empty build folder, with 8 threads for the flow and 8 cores for sign-off. The flow reached the GDS in about 5 minutes and sign-off took 50 minutes, most of it in the extra DRC rules, which run on one core each. The project's own checks followed on the same layout.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 204 s
   PASS  gatesim      20 of 20 items passed, 417 s
   PASS  clocks       25 of 25 items passed, 452 s
   PASS  rtl          7 of 7 items passed, 532 s
   PASS  routing      6 of 6 items passed, 554 s
   PASS  mutants      2 of 2 items passed, 626 s
   PASS  ir           2 of 2 items passed, 632 s
   PASS  lvs          11 of 11 items passed, 826 s
   PASS  drc          3 of 3 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS blff: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   CLOCK TREE PASS at the slow corner
   CLOCK TREE PASS at the fast corner
   GRAY BUSES PASS at the slow corner
   GRAY BUSES PASS at the fast corner
   OUTLINE PASS: utilization 45.79%, aspect 1.5733, die 1920.96 x 1220.94 um (2.345 mm2)
   RESET X PASS: 33 output bits known after reset
   SCAN SHIFT PASS: 8 chains
   OWN CHECKS PASS

This run wrote ``runs/signoff.csv``, against which later runs' main figures are held within 2%.

Timing
------

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup slack (ns)
     - hold slack (ns)
   * - func
     - slow (1.08 V, 125 C)
     - 0.965
     - 0.229
   * - func
     - typical (1.20 V, 25 C)
     - 2.358
     - 0.133
   * - func
     - fast (1.32 V, -40 C)
     - 2.685
     - 0.081
   * - shift
     - slow
     - 17.178
     - 0.229
   * - shift
     - fast
     -
     - 0.081

Worst path at placement
-----------------------

The worst ``core_clk`` path after placement, with ideal clocks, is the operand select and multiply of a filter group, which the plan gives a full cycle:

.. code-block:: text

   Startpoint: g_fir[5].u_fir_group.cycle_q[1]$_DFF_PP0_
   Endpoint: g_fir[5].u_fir_group.product1_q[22]$_DFF_PP0_
      0.34 v g_fir[5].u_fir_group.cycle_q[1]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
      1.87 ^ fanout4544/X (sg13g2_buf_1)
      4.03 ^ _35116_/Y (sg13g2_xnor2_1)
      5.92 v g_fir[5].u_fir_group.product1_q[22]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
     -0.23    clock uncertainty
     -0.37    library setup time
      6.92    data required time
      1.01    slack (MET)

After the clock trees and routing the slow-corner setup slack is 0.965 ns in sign-off.

Clock trees
-----------

Skew and insertion delay are taken over every leaf sink (flops, latches and the seven memories' clock pins), with the sign-off parasitics and the constraints' derates, from the clock pin.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - skew slow / fast (ns)
     - insertion slow / fast (ns)
     - limits (ns)
   * - core_clk
     - 4,744
     - 0.177 / 0.102
     - 1.676 / 0.729
     - 0.6 and 2.7
   * - rx_clk0
     - 108
     - 0.054 / 0.025
     - 0.836 / 0.361
     - 0.5 and 2.7
   * - rx_clk1
     - 90
     - 0.059 / 0.026
     - 0.786 / 0.338
     - 0.5 and 2.7
   * - rx_clk2
     - 108
     - 0.068 / 0.034
     - 0.805 / 0.349
     - 0.5 and 2.7
   * - rx_clk3
     - 89
     - 0.008 / 0.005
     - 0.832 / 0.353
     - 0.5 and 2.7

The clock gates' own clock pins arrive 0.4 to 0.6 ns before the flops at the slow corner. They feed the subtrees below them and take no part in the skew. Sign-off's own clock skew figure (0.98 ns in run 13) is that of ``test_clk`` in shift mode, for which the specification sets no limit.

Gray buses
----------

.. list-table::
   :header-rows: 1

   * - bus
     - latest slow / fast (ns)
     - spread slow / fast (ns)
   * - write pointers, lanes 0 to 3
     - 1.785 to 1.897 / 0.743 to 0.788
     - 0.325 to 0.391 / 0.118 to 0.148
   * - read pointers, lanes 0 to 3
     - 0.457 to 0.472 / 0.193 to 0.198
     - 0.105 to 0.116 / 0.046 to 0.049

The limits are 6.0 ns latest arrival and 1.5 ns spread. The spread is taken as the latest late arrival less the earliest early arrival, so it includes the 5% derate.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 1,920.96 x 1,220.94 um, 2.345 mm2
   * - core
     - 1,880.64 x 1,175.58 um
   * - utilization at the start, placed
     - 45.79%, 48.4%
   * - placed cells, fill left out
     - 33,454
   * - cell area
     - 596,283 um2
   * - wire length, Metal2 to Metal5
     - 1,839,255 um
   * - router markers, DRC, LVS
     - 0, 0, clean
   * - power, workload
     - 42.4 mW
   * - static drop, worst rail
     - 0.19% (2.3 mV)

Left out or estimated: the drop is taken with the chip's TopMetal2 straps assumed 75 um above the south edge (VDD) and half a pitch above that (VSS), since their real offset is not known. The flow's own final extraction kept the platform's low via resistance (2 ohm for Via1 against 20 in the technology LEF), so its parasitics held 1.31 Mohm of resistance against sign-off's 5.92. It now restores the technology's values before extraction and reads 5.89 Mohm, while the layout is unchanged (the rebuilt DEF and netlist are identical to this run's). Sign-off's figures are the ones that count.
