First synthesis and the tap count
=================================

The full RTL at ``TAPS`` = 24 was synthesized flat to the slow library (1.08 V, 125 C) with the two SRAM views, the register policy that keeps every register, and the functional constraints.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 27,507
   * - cells without buffers and ties
     - 27,160
   * - flops
     - 5,181
   * - clock gates
     - 19
   * - standard-cell area
     - 463,794 um2
   * - macro area
     - 474,588 um2
   * - core_clk by the synthesis estimate of the layout
     - met with 0.14 ns to spare

The filter array, its sum and the interpolator take about 21,900 cells, the lanes and deskew 1,840, the correction unit 2,040 and the register port, register file and monitor pipe about 920.

Decision
--------

``TAPS`` stays at 24. The count is 14% below the planned 32,000 cells, and 28 taps would come nearer, but it needs seven tap memories, and the outline takes only three to a row. The planned size is corrected to about 27,500 cells before scan and repair, and nothing is padded. The interpolator came out near the plan's 5,000 cells only because it blends one field per cycle with one unit per memory. A version that blended all four fields of a word at once cost about 12,000 cells more and bought nothing, since the shadow set is complete 16 cycles after the marker against the 28 allowed.

With scan flops (about 15 um2 more for each of the 5,181 flops), the counted cell area is about 541,000 um2. At 46% and 1.6:1 the core is then about 1,880 um wide, and the corridor is about 81 um, above the 60 um minimum, so the plan's floorplan stands without its fallback.

Not checked in this run: timing with placement, which the flow reports at the placement stage.
