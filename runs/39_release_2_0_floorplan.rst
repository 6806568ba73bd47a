Release 2.0 floorplan attempts
==============================

Release 2.0's flow was taken to global routing on arrangement A of the plan (section Release 2.0), the column of memories 1 to 4 and the delay memory flush with the east edge. Each run below was read at placement and global routing, from the congestion report, the worst paths and the placed picture, and the next run changed only what the last one showed. The stage stops unless global routing ends without overflow and within 0.376 ns of setup. Every run used ``THREADS=8`` (the trials 4) and the head's RTL of the time, release 1.3's, which differs from release 1.4's by the eight cells of the overrun flag.

Attempt 1: die 1,330.56 x 1,319.22 um
-------------------------------------

The floorplan gave a core of 1,290.24 x 1,273.86 um, a die of 1,755,301 um2, 61.55% utilization, a corridor of 97.28 um and bands of 180, 140, 180 and 179.96 um in the column. Placement at a target density of 0.70 met setup by +0.854 ns (slow corner, ideal clocks).

.. image:: ../doc/images/blff_placed_2_0_attempt_1.png
   :width: 480

The first global route left three tracks of overflow on three gcell edges beside the south-west corner of memory 3, at the mouth of the band above memory 4. The nets there were the interpolator's registers, memory 3's data and group 4's taps, and ``u_mon_pipe.north_q[123]``. The monitor output stage's fence, three times the pin span and centred on the corridor, reached 118 um into that band (x 519 to 811 um, the column starting at 713.92 um). The fence was therefore moved west where it would pass the column's halo (``flow/compact/place_global.tcl``), which left one track:

.. code-block:: text

   violation type: Vertical congestion
       comment: capacity:21 usage:22 congestion:1
       bbox = (698.4000, 316.8000) - (705.6000, 324.0000) on Layer -
   [INFO GRT-9011] Tightest area (604.8, 950.4) (633.6, 979.2) um: 114% of what detailed routing can fill

A target density of 0.65, to spread cells into the bands, gave five tracks at the corners of memory 2 and was taken back.

Attempt 2: die 1,374.72 x 1,277.64 um
-------------------------------------

If the corridor were too narrow for the wires that turn from the bands into it, a wider corridor would cure it. The core became 1,334.40 x 1,232.28 um (die 1,756,397 um2, aspect 1.08), with a corridor of 141.44 um and bands of 170, 125, 170 and 173.38 um. Global routing left six tracks on seven edges, all again at the corners of memories 2 and 3 where they meet the corridor (x 734 to 763 um, y 957 to 986 um and 310 to 317 um), on the gcells that the memories' edges cut. The wider corridor did not help, so the cause lay at the memories' corners and not in the corridor's width. Setup at global routing was +0.884 ns.

.. image:: ../doc/images/blff_placed_2_0_attempt_2.png
   :width: 480

Attempt 1 with Metal3 at 0.4
----------------------------

The wires leave the bands on Metal3, and global routing kept half of its tracks (an adjustment of 0.5, set for release 1.2's router time). On attempt 1's outline Metal3 keeps 0.4, as Metal2 does, and global routing ended without overflow. Detailed routing followed.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - attempt 1
     - attempt 2
     - attempt 1, Metal3 0.4
   * - die, um2
     - 1,755,301
     - 1,756,397
     - 1,755,301
   * - corridor, um
     - 97.28
     - 141.44
     - 97.28
   * - global route overflow, tracks
     - 1 (3 before the fence was moved)
     - 6
     - 0
   * - setup at global route, slow, ns
     - +0.891
     - +0.884
     - +0.899
   * - worst path at global route
     - 
     - 
     - ``g_fir[4]`` ``cycle_q[1]`` to ``product1_q[24]``, +0.90 ns
   * - detailed route
     - not run
     - not run
     - 0 violations, 0 antenna violations
   * - setup / hold after routing, router's timing
     - 
     - 
     - +0.744 ns slow (memory 0's output to ``rdata_q[27]``) / +0.072 ns fast

Both attempts met the die area goal, so nothing stands pending. A short sign-off run (``--only`` slack, electrical, clocks, placement, macros, grid, routing, antenna, ir, power, parasitics and corners) passed all twelve checks on the routed layout, with setup +0.451 ns, hold +0.089 ns, 32.506 mW on the release 1.3 RTL of the time and 1.811 m of wire. The own checks gave SPARES PASS (55 groups, worst array site 191.13 um from a group, 110 spare flops, none behind a gate), CLOCK TREE PASS (``core_clk`` skew 0.124 and insertion 1.810 ns slow) and GRAY BUSES PASS (latest 1.760 ns, spread 0.377 ns slow). The decaps took 93.2% of the free sites, 1.63 nF by release 1.3's estimate.

The filter groups were not placed beside their memories: as in release 1.3, the placer puts them where their wires to the interpolator and their neighbours are shortest. Groups 1 to 3 stand in the west half, and the bands of the column hold mostly the interpolator and ``turn_corr``.

Release 1.4's RTL, and the corridor kept free
---------------------------------------------

Once the head held release 1.4's RTL, the same floorplan and settings left two tracks after the first global route, at the same corner of memory 3, and 88 tracks on 53 edges after repair, all marked with free tracks. Repair had put hold buffers in front of the memories' pins at their corners, where the corridor was already filled to the placer's target, and Metal3 at 0.35 or Metal2 and Metal3 at 0.35 still left 69 and 61 tracks. A placement blockage at 40% density over the corridor between the rows cured the repair's share (two tracks before and after it, at the corridor's north mouth), and with Metal3 at 0.35 as well global routing ended without overflow. The detailed placer, though, kept every cell out of the blockage, so the corridor stood empty. The blockage was then made a full one, which says what the layout does: global routing ended without overflow and detailed routing with 0 violations, setup +0.655 ns at the slow corner and hold +0.081 ns at the fast one by the router's timing.

Filter groups in their bands
----------------------------

The floorplan review found the filter groups away from their memories (row F1). Each group's named cells were then held by a region to the band in front of its memory's pins, up to 150 um deep. After the clock tree, setup missed by 0.877 ns on memory 2's reads (``u_tap_mem.u_ram`` to ``rdata_q[24]``), because the group took the sites where the memory's output registers stand, and global routing stopped with 16% of the die over capacity, up to 155% near (648, 1,166) um (GRT-0232). With the bands changed to 165, 150 and 200 um it stopped the same way. The regions were left out.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - run, release 1.4's RTL
     - overflow, first route
     - overflow after repair
     - setup at global route, ns
   * - settings of attempt 1
     - 2
     - 88
     - +0.624
   * - Metal3 0.35
     - 1
     - 69
     - +0.700
   * - Metal2 and Metal3 0.35
     - 3
     - 61
     - +0.630
   * - corridor at 40%
     - 2
     - 2
     - +0.437
   * - corridor at 40%, Metal3 0.35
     - 0
     - 0
     - +0.545
   * - corridor free of cells, Metal3 0.35 (taken)
     - 0
     - 0
     - +0.618
   * - group regions
     - 
     - failed (GRT-0232)
     - -0.877 after the tree
