Release 2.1 at 6.65 ns: placement, clocks and global route
==========================================================

Release 2.0's routed layout, timed at 6.65 ns with the flow's extraction at the slow corner, missed setup by 0.074 ns, and only on memory 5's reads:

.. code-block:: text

   1.790  ^ u_tap_interp.g_memory[5].u_tap_mem.u_ram/A_CLK
   7.387  ^ .../u_ram/A_DOUT[27]                      (5.597)
   7.691  v rebuffer5851/Y (sg13g2_inv_1)   0.068 pF  (0.304)
   7.834  ^ .../rdata_q[27]/D
   8.236    clock at rdata_q (1.586 network), 7.760 required   slack -0.074

The memory was clocked 0.20 ns after its output registers, and its read data drove 0.07 pF of wire to registers far from the pins. The filter groups' product registers came next, 0.09 ns from a miss. Every attempt below runs release 2.0's floorplan, pins, grid and spare rule on the grade's synthesis (synthesis aims at 6.65 ns on the copy in ``build/fast_src``), judged at global route. Setup was met at the slow corner in every placed run, so no path showed logic depth as the cause, and the RTL was not changed.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - global route
     - what it showed
   * - 1 (4357c44's parent)
     - read regions 24 um deep, made at the floorplan
     - 117 tracks, +0.038 ns
     - The scan swap makes every flop anew, so each region kept only its clock gate, and the flops were placed by the wires alone: memory 3's bits on the far side of the memory. The correction unit's registers moved south of memory 3, and their wires to the east pins filled the die's margin beside it.
   * - 2
     - no regions, for comparison
     - 1 track, +0.135 ns
     - The corridor's mouth between memories 0 and 1 was already at its capacity.
   * - 3
     - regions made after the scan swap, 24 um deep
     - 23 tracks, +0.245 ns
     - The placer keeps every other cell out of a region, and seven strips of 24 um took about 90,000 um2 in front of the pins.
   * - 4
     - strips three rows deep (50% density)
     - 36 tracks, north corridor mouth
     - The cells that stood beside the corridor's mouth moved into it.
   * - 5 (4357c44)
     - strip ends set back 30 um from the mouths, Metal2 at 0.3
     - 0, +0.294 ns; routed +0.280 ns setup, +0.080 ns hold (flow)
     - The floorplan check then found bits up to 363 um from their pins: inside a strip the placer orders the bits by their wires beyond.
   * - 6
     - each bit set in front of its pin after global placement, ends set back 24 um
     - 0, +0.158 ns; routed +0.151 ns setup, +0.046 ns hold (flow)
     - Hold at the fast corner on memory 2's ``A_BM`` inputs: the memory was clocked at 0.784 ns and its drivers at 0.657 ns, against a hold time of 0.358 ns. A hold margin of 0.13 ns in repair gave +0.031 ns after routing, and 0.15 ns left one track of overflow.
   * - 7
     - memory clock pins one buffer up
     - 3 tracks, +0.387 ns
     - The memories' inputs got their hold back and the reads their margin. The incremental update after repair runs three rounds and left three tracks in the corridor's lowest row between memories 0 and 1 and at the delay memory's corner; one more update left two.
   * - 8 (1a31415)
     - Metal2 at 0.2, one more update where repair leaves overflow, corridor spare groups
     - 1 track after repair, 0 after the update, +0.349 ns
     - Routed with 0 violations: +0.294 ns setup at the slow corner and +0.077 ns hold at the fast one by the flow's extraction.

Metal2 at 0.25 left one track at the delay memory's corner, and at 0.15 two in the corridor, so the choke row is within a track or two of its capacity at every setting, and the further update is what clears it. About 250 nets leave the corridor between memories 0 and 1 southward through that row, against 221 at release 2.0: the register port's read data, memory 0's read data to its interpolator slice, and more buffers.

Attempt 8's final DEF has the same MD5 at 4 and at 8 threads (82ac40b5). The groups of the corridor were then renamed as the spare check reads strip names (``northcorridor``, ``southcorridor``), which moved no cell's place or timing; that layout is the release's (run 45).

The floorplan check of release 2.0 passes on the release's scan-stitched design (76 items), and release 2.1's read region items pass: every unit's cells inside their strip and every bit within 50 um of its pin, the worst 48.0 um. On release 2.0's design those 14 items fail, and only those (``make fast-check-placed-fault``).

Worst paths by class on the routed layout of the release (run 45's DEF), the flow's extraction, functional mode (``flow/fast/path_classes.tcl``), release 2.1 at 6.65 ns against release 2.0 at 7.518 ns, in ns:

.. list-table::
   :header-rows: 1

   * - class
     - setup, slow, 2.1
     - setup, slow, 2.0
     - hold, fast, 2.1
     - hold, fast, 2.0
   * - memory read into its output register
     - +0.494
     - +0.765
     - +1.609
     - +1.753
   * - into memory inputs
     - +1.186
     - +1.724
     - +0.120
     - +0.089
   * - filter groups
     - +0.303
     - +0.692
     - +0.092
     - +0.085
   * - filter sum
     - +0.439
     - +0.807
     - +0.110
     - +0.088
   * - interpolator, beyond the memories
     - +1.048
     - +1.078
     - +0.107
     - +0.120
   * - interpolator control
     - +0.395
     - +0.895
     - +0.092
     - +0.097
   * - correction unit
     - +0.817
     - +1.624
     - +0.108
     - +0.100
   * - lane receivers and deskew
     - +0.668
     - +0.912
     - +0.111
     - +0.118
   * - register core and port
     - +1.286
     - +1.267
     - +0.127
     - +0.092
   * - monitor stages
     - +1.362
     - +2.463
     - +0.117
     - +0.122
   * - ``mon_in`` ports
     - +1.362
     - +2.463
     - +0.229
     - +0.122
   * - ``mon_out`` ports
     - +1.765
     - +2.716
     - +0.175
     - +0.160
   * - ``drive`` ports
     - +1.610
     - +2.571
     - +0.215
     - +0.195
   * - ``dac`` ports
     - +2.313
     - +3.344
     - +0.117
     - +0.135
   * - ``tm_*`` ports
     - +0.905
     - +1.797
     - +0.154
     - +0.158
   * - ``rx_data``, ``rx_ctrl`` ports
     - +4.945
     - +6.643
     - +0.839
     - +0.696
   * - register port inputs
     - +18.520
     - +19.453
     - +0.154
     - +0.147
   * - register port outputs
     - +19.789
     - +20.474
     - +0.679
     - +0.581

The monitor bus's ports keep 1.362 ns (``mon_in``) and 1.765 ns (``mon_out``) at the slow corner, with their 3.4 ns budgets outside, so the monitor stages stay in release 1.x's fences. The timing block's inputs have the least port slack, +0.905 ns. Sign-off's figures are in run 45.

``make fast-equivalence`` proved attempt 8's scan-stitched netlist equal to the grade's copy of the sources with scan held off (EQUIVALENT, exit 0). The stages up to scan stitching did not change after it, and the release's netlist at that stage is the same.
