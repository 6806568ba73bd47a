Release 3.2
===========

Record runs
-----------

The record rows of both configurations were written by full runs with ``--record`` in the repository, on release 3.2's layout (DEF MD5 e60500f0): ``blff-taps32`` on the unfilled GDS, and ``blff-taps32-density`` on the filled GDS of ``make taps32-fill`` (817 s). The two ran side by side with four and three jobs.

.. code-block:: text

   SIGNOFF PASS blff-taps32: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... synth_cells=35474 cell_area_um2=7.8257e+05 wire_length_um=2.4787e+06 power_mw=37.385
            setup_slack_ns=0.6829 hold_slack_ns=0.092046 timed_endpoints=33722 excepted_endpoints=312
   SIGNOFF OPEN blff-taps32-density (not signed off): 28 passed; open: drc
   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: ...]
   OPEN ITEMS PASS: drc:rule/TM2.c is the one open item

Every fill width, space and density rule of the kit's decks passed on the new fill. The worst paths at the slow corner:

.. code-block:: text

   setup/func/slow     0.6829 ns  u_lane_deskew.offset_q[3] to u_lane_deskew.g_lane[2].g_high.head_q[4]
   recovery/func/slow  0.71492 ns u_core_reset_sync.memory_stage2_q to u_tap_interp.count_q[6]/RESET_B
   removal/func/slow   0.68135 ns u_core_reset_sync.stage2_q to u_tap_interp.g_memory[3].u_tap_mem.rdata_q[44]/RESET_B
   hold/func/fast      0.098608 ns u_turn_corr.hold_q[24] to u_turn_corr.u_turn_mem.u_ram/A_DIN[24]
   hold/shift/fast     0.092046 ns tm_ramp[9] to u_tap_interp.ramp_q[9]

The worst setup path now ends at the lanes' new head copy, from the release slot's count. The memory side's reset is timed as a recovery check from ``memory_stage2_q``. Mutants caught 30 of 30 and 19 of 20 in control, and the survivor, ``sample_start_q`` without its reset, is the one that ``make taps32-mutant-proofs`` proves equivalent.

CI
--

``bash .ci/run`` in a fresh clone of e9cf583 with an empty home folder: 10 passed, 0 failed, in 468 s, and again at 611e9c3 in 511 s, with the memory reset check on the netlists at 24 and 32 taps in ``ci-flow`` and the five new benches in ``ci-units``.

Release run
-----------

``make release`` ran in a fresh clone of 52aec84 with an empty build folder, THREADS=4. It rebuilt the layout with the same DEF as the record runs (e60500f0, CHECKSUMS PASS), ran the fill stage in 926 s and then every part of the release, and ended with exit 2 after 5,999 s:

.. code-block:: text

   signoff taps32 1548 s: SIGNOFF PASS blff-taps32: 30 passed; not applicable: frozen, rebuilt, levels, faults
   OUTLINE PASS, CLOCK TREE PASS (slow and fast), GRAY BUSES PASS (slow and fast), RESET X PASS, SCAN SHIFT PASS: 8 chains
   SPARES FAIL: item 4 spare flops
   OWN CHECKS FAIL: taps32-check-spares
   POWER BREAKDOWN PASS
   signoff taps32_density 2540 s: SIGNOFF OPEN blff-taps32-density (not signed off): 29 passed; open: drc
   OPEN ITEMS PASS: drc:rule/TM2.c is the one open item
   EM PASS: 1180756 elements of VDD and VSS within the limits, worst ratio 0.2530 on VDD Metal1
   CLOCK SCREEN FAIL: worst ratio 2.3925 (estimate) on clknet_0__00433_, 34 of 1744 nets of 6 clocks over 1
   FILL CHECK PASS
   FILL TIMING FAIL: 1 over a fifth of their slack or below zero: filter groups hold
   FEED POINTS PASS, VIEWS PASS, SPEF PASS, LEF PASS, PIN ORDER PASS
   model changes slow: 1676 of 1690 arcs moved by more than 1 ps; fast: 1645
   CHECK PLACED FAULT PASS, FEED POINTS FAULT PASS, PIN ORDER FAULT PASS, TAPS32 CASES FAULT PASS
   FILL CHECK FAULTS PASS, EM FAULT PASS
   CHECKSUMS PASS: eco/release_3_2.md5

The spare check failed on all 124 spare flops:

.. code-block:: text

   problem: spare_0_0_flop0 is reset by net net2682 from no synchronizer, not u_core_reset_sync
   problem: spare_0_0_flop0 is reset by net net2682, and the registers of array by _00826_

The flow hangs the spare flops on the core reset, the net that most registers behind the core's second synchronizer stage take. The check expected the net that most registers take overall, now the memory side's reset (the OR gate ``_00826_``), and traced the spare's reset only eight gates up, while the repair had split the core reset's tree with inverter pairs fourteen levels deep. The check now accepts a reset that registers of the domain take with the same count of inverters, and traces to the depth of the trees (49e6039). On the build of this run it passed (``OWN CHECKS PASS``), and it fails on a copy whose first spare flop takes its reset from above an inverter (``make taps32-check-spares-fault``, now in ``make taps32-faults``).

The fill-timing rule failed on one class by 2 ps:

.. code-block:: text

   class          setup  filled   loss  fifth    hold  filled   loss  fifth
   filter groups  0.594   0.549  0.045  0.119   0.101   0.079  0.022  0.020

With the fill the class still holds +0.079 ns. The largest setup loss is 0.169 of 0.239 ns on the register core. The fill was not changed, and the miss stays open.

Density with the fill, over the die and in the emptiest 800 um window at a 50 um step:

.. list-table::
   :header-rows: 1

   * - layer
     - unfilled, die
     - filled, die
     - filled, least window
   * - Metal2
     - 14.78%
     - 37.78%
     - 35.97%
   * - Metal3
     - 17.75%
     - 36.89%
     - 29.44%
   * - Metal4
     - 17.52%
     - 39.32%
     - 28.26%
   * - Metal5
     - 14.19%
     - 40.17%
     - 30.37%

A second ``make release`` in a fresh clone of 49e6039 was started beside the first and had not ended when this record was written. Not run at release 3.2: ``make signoff`` alone from a fresh clone (its parts ran in ``make release``), and the releases of the 24-tap lines, which are built at commit 44c9f4c.
