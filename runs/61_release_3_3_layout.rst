Layout and sign-off of release 3.3
==================================

The mended RTL went through release 3.2's flow (``make taps32-final``, eight threads). Synthesis gave 35,473 cells and 6,270 flops against 35,242 and 6,286, and the floorplan 58.83% against 58.55%. Each candidate was taken to the fill and the fill-timing rule, since the rule had failed at release 3.2.

Hold margin
-----------

.. list-table::
   :header-rows: 1

   * - layout
     - hold margin (ns)
     - hold buffers
     - setup / hold in the flow (ns)
     - fill-timing rule
   * - A, release 3.2's flow
     - 0.10
     - 598
     - +0.636 / +0.081
     - FAIL: monitor stages' hold loses 0.026 of 0.130 ns (fifth 0.026); filter groups +0.093 ns
   * - B
     - 0.13
     - 812
     - +0.724 / +0.081
     - PASS: filter groups 0.001 of 0.121 ns, monitor stages 0.014 of 0.150 ns
   * - C, B with the leaf fix below
     - 0.13
     - 862
     - +0.587 / +0.087
     - PASS: largest losses 0.178 of 0.349 ns (setup into memory inputs) and 0.034 of 0.285 ns (hold, drive ports)

The worst hold at the fast corner stays at about +0.08 ns in the flow at either margin, on paths into the memories, which repair does not lift to the margin. Every run had 0 overflow at global route and no router markers.

A clock gate on an inverted leaf
--------------------------------

Sign-off on layout B failed two checks, both in the same 42 registers of the interpolator:

.. code-block:: text

   FAIL  equiv   fail registers: 42 of 6270 registers' next states differ from the synthesised netlist:
                 u_tap_interp.blend_q[24], u_tap_interp.blend_q[25], ... and 37 more
   FAIL  rtl     fail registers: 42 of 6270 registers' next states differ from the RTL: (the same)

Their data cones were equal gate for gate in both netlists. Their clock gate, ``u_tap_interp.g_blend[2].u_blend_gate``, had its test pin on ``scan_enable_314``, whose buffer is driven by one inverter of a pair that setup repair had put into the scan enable tree. The gate was therefore open in every functional cycle. The placement step that moves a clock gate farther than 150 um from its leaf to the nearest leaf took that one. It now traces each leaf to the ``scan_en`` port and takes only those with an even count of inverters (660 leaves, 6 left out). The new scan enable check traces every ``SCE`` pin of the final netlist:

.. code-block:: text

   layout B  fail \u_tap_interp.g_blend[2].u_blend_gate.u_gate/SCE takes scan_en inverted, through 1 inverters in all
             SCAN ENABLE FAIL: 1 of 6515 test pins
   layout C  SCAN ENABLE PASS: 6515 test pins take scan_en through buffers and an even count of inverters
   fault     SCAN ENABLE FAULT PASS: the check failed on an inverted clock gate test pin

Layout C's DEF MD5 is 77779c83.

Record runs
-----------

Full runs with ``--record`` side by side, four and three jobs, on layout C: ``blff-taps32`` on the unfilled GDS and ``blff-taps32-density`` on the GDS of ``make taps32-fill``.

.. code-block:: text

   SIGNOFF PASS blff-taps32: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  equiv   6 of 6     PASS  rtl   7 of 7     PASS  gatesim  24 of 24     PASS  mutants  2 of 2
   setup_slack_ns=0.5437 (func, slow)  hold_slack_ns=0.0922 (func and shift, fast)  power_mw=37.471
   SIGNOFF OPEN blff-taps32-density (not signed off): 28 passed; open: drc
   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: ...]

Mutants 30 of 30, and 19 of 20 in control. The survivor inverts ``pass_open_q`` at the turn start, so a read pass that began before the turn start keeps the length predicted at the marker. The locked testbench writes no ``RELEASE`` between a marker and its boundary and cannot see it. ``tb/unit/turn_length_tb.sv`` fails on it with 5 failures at 24 and at 32 taps (``make unit-turn_length_mutant``, in ``make ci-units``).
