Release 3.0 layout and record
=============================

The flow of run 49's arrangement ran to the final database with the corridor groups a quarter of the end's depth from their inner end (0 tracks at global route, setup +0.630 ns there). A first full sign-off run on that layout (DEF MD5 0d8e2d51) passed every check but the record, which had no rows of ``blff-taps32`` yet. ``make taps32-views`` on it failed one item:

.. code-block:: text

   view constraints: models slow: FAIL, 4 of 1690 arcs off by more than 10 ps or missing:
   setup_rise tm_ramp[7] -13.7 ps; setup_fall tm_ramp[7] -14.9 ps; hold_rise tm_ramp[7] 11.1 ps; hold_fall tm_ramp[7] 12.3 ps

Electrical repair in the placement stage had taken out ``tm_ramp[7]``'s port buffer, since the bit reaches the ramp registers of every memory slice, and buffered the loads where they stand, 885.6 um from the pin on the east edge. The timing model gives that wire as a lumped pin capacitance, which the input driver of the view constraints sees without its resistance. The derivative's placement stage (``flow/taps32/place.tcl``) now puts a buffer just inside the core in front of any port whose net reaches a cell more than 400 um from its pin, and holds it. It placed one, on ``tm_ramp[7]``, and the views then passed: 1,660 of 1,690 arcs within 10 ps at the slow corner and the other 30, on the register port, within their allowance of 30 ps.

The record of ``blff-taps32`` was written by ``make taps32-signoff-full SIGNOFF_ARGS=--record`` on that layout (design inputs of 657fd7b, DEF MD5 eb181f31, the same at 4 threads in three build folders and at 8 threads in a fourth). It ran in a copy of the tree outside the repository's folder, where the lock check finds nothing to compare and does not apply. It was not a release run, so the DRC ran the kit's deck with its extra rules, and it passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        9 of 9 items passed
   PASS  goals        7 of 7 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS blff-taps32: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The locked testbench passed its 12 runs on the derivative's cases on the RTL and on the synthesized and final netlists. ``make taps32-checks`` passed every own check: the outline at release 1.4's die (58.08% at the floorplan), the clock trees, the Gray buses, four-state reset on the RTL and netlist, the scan shift of the eight chains (803 to 814 flops) and the spare check over every row. The two checks that release 3.0 takes over with a change were each seen to fail once on a bad input, by hand on scratch copies: the outline check on the floorplan with the die 9.6 um wider (``OUTLINE FAIL: die area 2357098 um2 over 2345400 um2``), and the spare check over every row on release 1.4's final layout, which has no corridor groups (worst site at (1,293.84, 24.57) um in the south corridor end, 289.20 um from a group, and release 1.4's spares in use unlisted).

The worst setup path at the slow corner is memory 1's read into ``rdata_q[45]`` (+0.661 ns), and the worst hold path at the fast corner runs from the register core's write data into memory 3's ``A_DIN[32]`` (+0.070 ns). Repair aims at 0.1 ns of hold on the flow's extraction, which gives the paths into the memories' inputs +0.078 ns, and release 1.4's worst hold path had +0.083 ns in sign-off. The path classes by the flow's extraction, against release 1.4's routed layout timed by the same script:

.. list-table::
   :header-rows: 1

   * - class
     - setup, slow, 3.0
     - hold, fast, 3.0
     - setup, slow, 1.4
     - hold, fast, 1.4
   * - memory read into its output register
     - +0.725
     - +1.713
     - +1.098
     - +1.716
   * - into memory inputs
     - +1.267
     - +0.078
     - +2.415
     - +0.089
   * - filter groups
     - +0.627
     - +0.082
     - +0.827
     - +0.089
   * - filter sum
     - +0.589
     - +0.105
     - +0.818
     - +0.101
   * - interpolator, beyond the memories
     - +1.623
     - +0.105
     - +2.024
     - +0.126
   * - interpolator control
     - +0.995
     - +0.088
     - +1.044
     - +0.099
   * - correction unit
     - +1.597
     - +0.098
     - +1.755
     - +0.095
   * - lane receivers and deskew
     - +0.652
     - +0.113
     - +0.792
     - +0.113
   * - register core and port
     - +1.410
     - +0.115
     - +2.048
     - +0.106
   * - monitor stages
     - +2.277
     - +0.158
     - +2.387
     - +0.157
   * - ports ``tm_*``, ``mon_in``, ``drive``, ``mon_out``, ``dac``
     - +1.377, +2.277, +2.378, +2.400, +2.805
     -
     - +1.741, +2.387, +2.451, +2.828, +3.217
     -

No path showed logic depth at 32 taps as its cause. The filter sum's worst path, into the first level's ``sum_q``, has 0.59 ns to spare with eight partial sums, so no register stage was added and the RTL is the copy's as written.

Figures against release 1.4 (run 36), from sign-off's report, the own checks and ``make taps32-power-breakdown`` on the same layout:

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0
     - release 1.4
   * - setup slack, function mode, slow / typical / fast
     - +0.661 / +2.118 / +2.535 ns
     - +0.811 / +2.272 / +2.621 ns
   * - setup slack, shift mode, slow / typical / fast
     - +17.097 / +17.751 / +18.096 ns
     - +17.126 / +17.754 / +18.088 ns
   * - hold slack, both modes, slow / typical / fast
     - +0.270 / +0.146 / +0.070 ns
     - +0.264 / +0.160 / +0.083 ns
   * - ``core_clk`` skew and insertion, slow / fast (own check)
     - 0.212 and 2.013 / 0.127 and 0.903 ns
     - 0.226 and 1.895 / 0.100 and 0.820 ns
   * - ``rx_clk`` skew and insertion, slow, worst
     - 0.038 and 1.111 ns
     - 0.054 and 1.139 ns
   * - Gray buses, latest and spread, slow / fast
     - 2.345 and 0.572 / 0.980 and 0.224 ns
     - 2.906 and 0.580 / 1.210 and 0.230 ns
   * - power on the workload, typical corner
     - 36.908 mW
     - 32.586 mW
   * - by class: clock, flops, logic, SRAMs
     - 7.991, 19.486, 9.049, 0.382 mW
     - 7.046, 17.550, 7.595, 0.395 mW
   * - wire
     - 2.331 m
     - 1.912 m
   * - utilization at the floorplan / in sign-off
     - 58.08% / 62.5%
     - 45.76% / 49.7%
   * - standard cells in the rows
     - 765,287 um2
     - 624,901 um2
   * - static drop, worst rail
     - 0.17% (2.04 mV, VSS)
     - 0.19% (2.23 mV)
   * - spare groups, worst site of every row
     - 62 groups, 992 cells, 186.14 um
     - 57 groups, 912 cells, 190.98 um between the rows
   * - decap capacitance (release 1.3's estimate), share of the free sites
     - 2.59 nF, 93.5%
     - 3.77 nF, 96.1%
   * - cells after synthesis
     - 34,040
     - 26,731 (24 taps)
   * - timed endpoints
     - 33,918
     - 27,771

Power by unit, from ``make taps32-power-breakdown`` and release 1.4's breakdown of its release run (run 51), in mW:

.. list-table::
   :header-rows: 1

   * - unit
     - release 3.0
     - release 1.4
   * - filter groups, all of them
     - 14.944 (eight)
     - 11.829 (six)
   * - filter sum
     - 1.405
     - 1.283
   * - interpolator
     - 0.961
     - 0.904
   * - tap memories with their registers
     - 0.413 (eight)
     - 0.333 (six)
   * - correction unit
     - 3.106
     - 3.100
   * - delay memory with its registers
     - 0.332
     - 0.369
   * - lanes, deskew and slice sum
     - 2.610
     - 2.679
   * - register port and core
     - 0.635
     - 0.628
   * - monitor stages
     - 3.924
     - 3.822
   * - spare groups
     - 0.696
     - 0.636
   * - ``core_clk`` tree, ungated and behind gates
     - 6.962
     - 5.942
   * - the rest: lane and register clock trees, resets, clock muxes, scan, fill
     - 0.920
     - 1.061
   * - total
     - 36.908
     - 32.586

The power stays 3.1 mW under the goal of 40.0 mW and 4.3 mW over release 1.4. The eight filter groups take 3.12 mW more than release 1.4's six, at 1.87 mW a group against 1.97, the ``core_clk`` tree 1.02 mW more, and the filter sum, interpolator and tap memories 0.26 mW more together. The goal's basis had taken a third more for the groups, sum, interpolator and tap memories (4.7 mW) and 0.5 mW of clock tree.

``make taps32-density`` gives the cells' area over the area of the rows in each of 8 x 5 regions of the core, 235.1 um on a side (lower left corners in um):

.. code-block:: text

        y \ x       20      255      490      725      960     1196     1431     1666
          963      12%      63%      62%      56%      46%      49%      60%      13%
          728      37%      61%      57%      62%      61%      50%      60%      42%
          493      61%      55%        -      18%      32%      61%      52%      61%
          258      19%      47%      56%      64%      60%      49%      61%      44%
           23      10%      54%      58%      62%      48%      46%      60%      10%
   regions with rows over a quarter of their area: 37, least 10%, most 64%, whole core 49.8%

The logic, without decap, fill and spare cells, fills 10% to 64% of the rows in the 37 regions whose rows cover over a quarter of their area, 49.8% over the core. The sparse regions lie along the west edge beside the lanes (10% to 37%, but 61% at mid-height) and in the east corners (13% and 10%). The region at (725, 493) holds the pair's east end and little else (18%). With the decaps the rows are 94% to 101% covered in every region (a cell counts to the region of its centre).

Sign-off notes that layer density was not checked.
