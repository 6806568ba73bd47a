Floorplan of the 32-tap derivative
==================================

The derivative's first synthesis (``make taps32-synth``) gave 34,040 cells, 6,333 of them registers, and 575,591 um2 of standard cells, against the plan's estimate of about 34,500 cells and 6,500 flops. By the synthesis tool's estimate of the layout the clock is met with 0.02 ns to spare, and the latest path runs from a filter group's ``sum1_q`` into the first level of ``fir_sum``. ``make taps32-unit-counts`` counts the cells by unit against release 2.0's synthesis: the filter groups, interpolator and filter sum grow by 33%, 32% and 35%, and every other unit stays within 10 cells.

The floorplan keeps release 1.4's die, rows, pins, grid and the seven memories of release 1.4 in their places, and puts memory 3 in the north half and memory 4 in the south half between the rows, west of the corridor's line. The cells with their scan flops and the nine memories take 58.08% of the core. Four arrangements went through release 1.3's stages to global routing, with the derivative's settings and no other change (4 threads each, the same netlist):

.. list-table::
   :header-rows: 1

   * - arrangement
     - x of memories 3 and 4
     - setup slack, placement (ideal clocks)
     - global route overflow
     - setup slack, global route
   * - A, back to back in the middle
     - 320.16 um
     - +0.709 ns
     - 0
     - +0.629 ns
   * - A
     - 616.64 um
     - +0.746 ns
     - 8 tracks
     - +0.676 ns
   * - B, each facing its row across 200 um
     - 320.16 um
     - +0.796 ns
     - 5 tracks
     - +0.551 ns
   * - B
     - 616.64 um
     - +0.768 ns
     - 15 tracks
     - +0.614 ns

The overflow of A at 616.64 um stood at the east edge beside the delay memory, on the wires of filter group 5's products and the DAC outputs, where the groups of the south-east memories crowded next to the pins. B's stood at the corners of memories 3 and 4 that face a row, at 320.16 um, and at 616.64 um at memory 3's corner by the corridor's mouth (x = 1,210 to 1,245 um, y = 756 um), where its channel meets the corridor. A at 320.16 um routed without overflow and was taken. Its setup slack at the slow corner was +0.559 ns after detailed routing, with 0 router markers and 0 antenna violations, and hold +0.089 ns at the fast corner.

The placer did not put the filter groups beside their memories. Their flops' centres stand 157 to 1,102 um from the output registers of their memories (groups 3 and 4 about 840 and 1,100 um), and the slice delay line's hops measure 202 to 597 um from group to group, so the groups follow each other and ``fir_sum`` rather than the memories (review row F1).

With a spare group in the middle of each corridor end the global route left 2 tracks of overflow after repair, at x = 1,238 to 1,303 um and y = 36 to 43 um, where the ``mon_out`` bus fans in to its pins at the south edge. The stage's further incremental update of release 2.1 left the same 2 tracks. With each corridor group a quarter of the end's depth from its inner end, the overflow was 0 and the setup slack +0.630 ns at global route.
