RTL mends of release 3.2
========================

Four faults were reported in the RTL that serves releases 1.4 to 3.1, at 24 and 32 taps alike. Each mend came with a test of the project's own that was run on the RTL before the mend (commit c613bab for the lanes, the turn and the reset, commit 6156d1c for the re-timing) and after it. Two more faults were found on the way and mended the same way: a hold window one cycle too short at ``RELEASE`` 20, and the re-timing by the old offset after a late ``RELEASE`` write.

Lanes before the first strobe
-----------------------------

``lane_deskew`` ran its multiframe count from the core reset and released lanes at slots of its own count. ``frame_known_q`` now gates the release slot and the hold window until the first sampled strobe. ``tb/unit/lane_first_frame_tb.sv`` follows the reported input (markers from the reset, first strobe 300 to 443 cycles later, ``RELEASE`` 13, twelve runs with the launch phases spread over the window):

.. code-block:: text

   before  lane_first_frame_tb: 26373 passed, 3603 failed
   after   lane_first_frame_tb: 29976 passed, 0 failed

A lane entry read at its rewrite
--------------------------------

At ``RELEASE`` 20 the earliest lane's reader is eight entries behind its writer. ``lane_deskew`` now copies the entry that will be at the head one core cycle before it uses it. ``tb/unit/lane_crossing_tb.sv`` runs ``lane_rx`` and ``lane_deskew`` with 1.1 ns of insertion on each ``rx_clk`` and 1.6 or 2.0 ns on ``core_clk``, at 7.518 and 6.65 ns, ``RELEASE`` 13 to 20 and launch phases over the whole window in 250 ps steps, and measures each capture of an entry in use against the write that filled it and against its next write. The limit is one core period less the trees' insertion difference.

.. list-table::
   :header-rows: 1

   * - capture to next write, ``RELEASE`` 20, launch at F, 7.518 ns
     - at the flops, core tree 1.6 / 2.0 ns
     - at the clock ports
   * - before
     - -500 / -900 ps
     - 0 ps
   * - after
     - 7,018 / 6,618 ps
     - 7,518 ps

Write to capture is at least 8,536 ps at the flops after the mend. With the crossings at 1 ps and 6 ns, the bench then showed a second fault: with the core tree later than the lane trees, a marker launched at F is seen at F + 6, before the 13-cycle hold window opens at ``RELEASE`` 20, and the lane never joins (1,036 failed checks). The window now opens 14 cycles before the slot:

.. code-block:: text

   before  lane_crossing_tb: 1989302 passed, 14616 failed   (copy missing)
   copy    lane_crossing_tb: 1970550 passed, 1036 failed    (crossings of 1 ps, 13-cycle window)
   after   lane_crossing_tb: 1973188 passed, 0 failed

The reason of the ``rx_clk`` to ``core_clk`` exception in both SDC files now states the margin: 6.6 ns at 7.518 ns and 5.75 ns at 6.65 ns.

The turn after a ``RELEASE`` write
----------------------------------

The turn start and swap fired at an offset taken five to six edges late, so after a grid move they fell between FIR input edges. They now fire with ``slice_load`` at the FIR input edge that holds the boundary on the grid in force, which ``lane_deskew`` gives four edges ahead (``grid_phase``). ``tb/unit/turn_release_tb.sv`` instantiates ``blff`` at 24 and 32 taps with the reported inputs A and B (writes at M + 4 to M + 47, before the marker and just after the boundary, and 18 start-up runs) and checks ``TURN_OVERRUN``, the DAC over the next read pass, ``TURN_LENGTH``, ``STATUS`` bit 4, ``TURN_OFFSET`` and ``SWAP_LATENCY`` against the specification:

.. code-block:: text

   before  turn_release_tb: 34374 passed, 941 failed   (8 of 11 write cases, 17 of 18 start-up runs)
   after   turn_release_tb: 35315 passed, 0 failed     (at 24 and at 32 taps)

The first mend re-timed the set in the interpolator with a second pass after a grid move, and a move after about B - 19 left the set re-timed by the old offset. The re-timing then moved to the swap (plan, section Release 3.2). ``tb/unit/tap_interp_tb.sv`` moves the grid by one to three cycles at every edge from M to B at leads of 64 and 32 and checks every active tap in its cycle of slices k_B - 1 and k_B against the specification's formula:

.. code-block:: text

   before  tap_interp_tb: 9962 failed at 24 taps, 13003 at 32   (moves at M + 47 to M + 58, lead 64)
   after   tap_interp_tb: 63075 passed, 0 failed; 71481 passed, 0 failed at 32 taps (by hand)

A core reset assertion at the memories' inputs
----------------------------------------------

``core_reset_sync`` gives the memory side a reset of its own from a flop. ``tb/unit/memory_reset_tb.sv`` instantiates ``blff`` with a tap write waiting behind the interpolator's reads and the delay memory in use, drops ``core_rst_n`` at 362 instants 0.25 ns apart and flags any memory input that changes between ``core_clk`` edges. It then reads back every table word written:

.. code-block:: text

   before  5068 memory input changes between edges; 462 passed, 5075 failed
   after   core_rst_n fell at 362 instants, 15.04 to 105.29 ns after the marker edge, 0 memory input changes between edges
           memory_reset_tb: 463 passed, 0 failed

``checks/memory_resets.py`` checks the synthesized netlist: no flop that reaches a memory pin may take a clear that changes other than after a ``core_clk`` edge. It failed on the netlist before the mend (42 pins of 7 memories) and passes after it (111 flops). It checks only the flops that reach a pin directly.

The synchronizer's first form let its first stage feed three flops and itself, and sign-off's crossing check failed it (run 58). In the second, logic between the two stages took the memory side, and the check failed that too. In the form released, nothing stands between the stages, and the interlock that holds the core's release until the memory side has taken the reset acts on the first stage's input.

Other benches and proofs
------------------------

The locked testbench passes all its runs on the head's RTL at 24 taps (``signoff/blff_compact.toml``) and at 32 taps (``signoff/blff_taps32.toml``), 21 of 21 items each, lane latency 21, spread 0, swap latency 64. ``make ci-units`` passes all nine targets. The proof of ``clip_q`` without its reset drives the correction unit's output reset from the proof's reset, since both are released at the same edge, and the proofs of the interpolator's ``first_q`` and ``offset_q``, which are gone, were dropped: ``make mutant-proofs`` and ``make taps32-mutant-proofs`` prove 6 of 6. Coverage and mutants ran in the record run (run 59). The unit comparisons with release 1.1 were not run, since the interpolator and the filter groups no longer equal their release 1.1 versions.
