Own checks seen to fail
=======================

Each of the project's own checks was run on inputs made bad on purpose, to see that it fails. All of them also stop with a non-zero exit when their input is missing or cannot be read.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it said
   * - outline
     - the routed database in place of the floorplan's
     - OUTLINE FAIL: utilization 48.49% over 46.0%
   * - outline
     - no floorplan database
     - no floorplan database at the given path
   * - clock trees
     - the placed DEF, with no tree
     - layout not routed
   * - clock trees
     - a sign-off SPEF with half its nets removed
     - 16944 drivers without parasitics
   * - clock trees
     - skew over every clock pin, clock gates included, on an earlier layout
     - core_clk skew 0.787 ns at the slow corner, over 0.6 (the gates' pins arrive 0.93 to 1.15 ns, the flops 1.50 to 1.71 ns)
   * - Gray buses
     - a DEF with one bit of lane 1's write pointer renamed
     - lane 1 write pointer has bits 0 1 3, expected 0 to 3
   * - four-state reset
     - the read data output counted as a control output
     - 16 unknown bits, reg_rdata, whose register has no reset by design
   * - scan shift
     - chain 3 listed one flop too long
     - chain 3 fails (measured 648)
   * - scan shift
     - a netlist with one flop's scan enable tied low
     - chain 5 fails (measured 403)
   * - placed design
     - the unstitched database, and a copy with memory 4 turned to R0
     - 4 and 3 failed items
   * - views
     - a fast model that is really the slow one, a LEF 0.42 um off, a flipped pin and a missing hold arc, a missing file, a dropped pin
     - a failure in each case

The clock tree check takes skew over the leaf sinks (flops, latches and memories), since a clock gate's own clock pin feeds the subtree below it. The four-state reset check watches the control outputs (``reg_ack``, ``dac0_out``, ``dac1_out``): ``reg_rdata`` is held data, valid only with ``reg_ack``, and ``scan_out`` carries chain data that counts only in shift mode.

The reset check releases all resets together and holds the other inputs constant. Each reset alone is tested in the testbench's ``resets`` run. The scan check covers shift, not capture. Review finding R6 names a shift with the reset pins at both levels. With the reset pins held low, chains 0 to 2 failed, because reset synchronizer flops sit on them, so the check holds them inactive, as shift mode does.
