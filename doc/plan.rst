Plan
====

``blff`` is the beam-loading feedforward block of the LLRF controller. It forms one 14-bit beam-current sample per core cycle from four deserializer lanes, sums four samples into a 30 ns slice and filters the slices with the inverse cavity impulse response of two cavity channels. The filter result of each slice is delayed by one turn, interpolated back to the sample rate and subtracted from the channel's 16-bit drive. A new tap set is blended from the ramp tables for every turn and swapped in at the turn boundary. A 128-bit monitor bus passes through in two pipeline stages.

The block is one flat level in SystemVerilog on IHP SG13G2, with about 32,000 cells and seven SRAMs. What is seen at the ports and registers is specified in the interface document. This document gives the structure, the clocking, the floorplan and the derived sizes and margins.

Units
-----

Data flows from west to east. The lane receivers stand at the west edge, the filter array fills the middle, and the correction unit stands at the east edge beside the drive and DAC pins.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - module
     - clock
     - function
   * - ``lane_rx`` (x4)
     - ``rx_clkN``
     - Input register, marker detection and octet restoration, 8-entry elastic buffer with a Gray write pointer, synchronized Gray read pointer and overflow level.
   * - ``lane_deskew``
     - ``core_clk``
     - Frame strobe register and multiframe count. Per lane a read side that searches for the marker, holds it and releases at the release slot, then checks every read. Assembles one sample per cycle.
   * - ``slice_sum``
     - ``core_clk``
     - Sums four samples into a 16-bit slice on the grid of the frame strobe.
   * - ``fir_group`` (x TAPS/4)
     - ``core_clk``
     - Taps 4g to 4g + 3 of both channels, active and shadow, one 16 x 12 multiplier per channel serving four taps in the four cycles of a slice, and four stages of the slice delay line.
   * - ``fir_sum``
     - ``core_clk``
     - Adds the group partial sums of each channel, scales and saturates to 16 bits. Registers a saturation event for each finished slice.
   * - ``tap_interp``
     - ``core_clk``
     - Marker and ramp input registers, tap memory reads, blend, re-timing by the turn's offset, shadow write and swap. Arbitrates the tap memories.
   * - ``turn_corr``
     - ``core_clk``
     - Writes each turn into the delay memory and reads the turn before, interpolates to the sample rate, subtracts from the drive and saturates. Registers a clip event for each sample.
   * - ``reg_port``
     - ``cfg_clk``
     - Four-phase register port with held address and data and a synchronized handshake to the core.
   * - ``reg_core``
     - ``core_clk``
     - Settings, status, flags, latency measurements and table access.
   * - ``mon_pipe``
     - ``core_clk``
     - Two register stages on the monitor bus.

The SRAMs, clock gates, clock muxes, synchronizers and reset synchronizers stand behind the wrappers ``tap_mem``, ``turn_mem``, ``clock_gate``, ``clock_mux``, ``sync_bits`` and ``reset_sync``.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 36 10 38

   * - memory
     - macro
     - count
     - contents
   * - tap memory
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - TAPS/4
     - Memory g holds taps 4g to 4g + 3 as four 12-bit fields at word address {channel, ramp point}.
   * - delay memory
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1
     - One word per slice of the turn, {channel 1, channel 0}.

Every memory is single-port. Its output is registered at the macro pins with nothing in front of the register, so a read takes two edges. The macros' clock-to-output of 5.3 ns at the slow corner (5.6 ns with derate) leaves about 1.6 ns for the wire to that register, which sets the core clock at 133 MHz. ``A_DLY`` is tied high and the BIST inputs are tied inactive.

The interpolator reads four words from every tap memory after each marker (both ramp points of both channels), so the tap memories are busy for ten cycles a turn and table accesses find free cycles at once. The delay memory is read once and written once per slice, which leaves two free cycles in four for table access. A write that meets the read waits one cycle in a holding register.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 30 18 34

   * - clock
     - source
     - period
     - setup / hold uncertainty
   * - ``core_clk``
     - chip clock tree, north corridor
     - 7.518 ns
     - 0.226 / 0.05 ns
   * - ``rx_clk0`` .. ``rx_clk3``
     - lane deserializers, west edge
     - 15.036 ns
     - 0.451 / 0.05 ns
   * - ``cfg_clk``
     - control microcontroller, north edge
     - 40 ns
     - 1.2 / 0.05 ns
   * - ``test_clk``
     - tester, south edge, shift mode only
     - 40 ns
     - 1.2 / 0.05 ns

Every clock input passes through a test mux (``clock_mux``) beside its pin, which selects ``test_clk`` when ``test_mode`` is high. There are no generated clocks. The lane clocks are frequency-locked to half the core clock but their phase is unknown, so they are timed as asynchronous clocks. Clock gates (``clock_gate``, the test-enabled ``sg13g2_slgcp_1``) cover the slice-rate delay line, the shadow taps, the active taps and the register file, with ``scan_en`` on the test enable.

The tree limits are 0.6 ns of skew and 2.7 ns of insertion delay for ``core_clk``, and 0.5 ns and 2.7 ns for each ``rx_clk``. Each memory's clock pin is balanced with its output register.

Resets and crossings
--------------------

Each domain has its own active-low reset, asserted asynchronously and released by a ``reset_sync`` in each domain that uses it.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - synchronized reset
     - domain
     - from
   * - core
     - ``core_clk``
     - ``core_rst_n``
   * - lane N read side
     - ``core_clk``
     - ``rx_rstN_n``, applied as a synchronous clear
   * - lane N write side
     - ``rx_clkN``
     - ``rx_rstN_n`` and ``core_rst_n``
   * - register port
     - ``cfg_clk``
     - ``cfg_rst_n``
   * - core ready
     - ``cfg_clk``
     - ``core_rst_n``, read as a level by the register port

In ``test_mode`` every reset synchronizer output is held inactive, so that shifting through its flops resets nothing.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - crossing
     - scheme
     - bound
   * - lane write pointer, 4-bit Gray (x4)
     - two-flop synchronizer
     - 6.0 ns, 1.5 ns bit-to-bit spread
   * - lane read pointer, 4-bit Gray (x4)
     - two-flop synchronizer
     - 6.0 ns, 1.5 ns bit-to-bit spread
   * - lane buffer entries
     - held data qualified by the synchronized write pointer
     - 6.0 ns
   * - lane overflow level (x4)
     - two-flop synchronizer
     - 6.0 ns
   * - register request and acknowledge
     - two-flop synchronizer
     - 6.0 ns
   * - register address, write data, read data
     - held data qualified by the synchronized request or acknowledge
     - 6.0 ns
   * - resets into other domains
     - reset synchronizer
     - 6.0 ns

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of 6.0 ns with ``set_false_path -hold``, and never by clock groups. The Gray pointer bits are driven straight from a flop and sampled straight into the first synchronizer stage.

Fixed latencies
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - latency
     - bound
     - as built
   * - lane input to FIR input
     - 28 cycles
     - ``RELEASE`` + 8 cycles from the frame strobe, 21 at the reset value of 13, identical after every restart
   * - elastic buffer residence
     - 8 entries
     - at most 4 entries held by the earliest lane, 7 seen by its writer through the read pointer synchronizer
   * - revolution marker to tap swap
     - 64 cycles
     - lead - p, with the lead limited to 32 to 64 and p from 0 to 3
   * - drive to DAC
     - none stated
     - two cycles
   * - monitor bus
     - exactly 2 cycles
     - two stages, one by the north pins and one by the south pins

The lane latency budget is 16 cycles of fixed pipeline (input register 2, buffer write 2, pointer synchronizer 3, read 1, assembly 2, slice sum 5, FIR input register 1) and a release window of 5 cycles (recovered-clock phase 2, lane-to-lane skew up to one ``rx_clk`` period 2, synchronizer 1), so 21 cycles with 7 to spare. The release slot is set by ``RELEASE``. A slot later than 15 cycles after the strobe keeps the earliest lane's marker in the buffer for longer than its writer, which sees the read pointer two to three entries late, can count as free, so the margin cannot be spent on a later slot without overflow flags.

The turn boundary lies a programmed lead after the marker. The swap comes at the FIR input edge of the slice that holds the boundary, so it is never later than the lead, and the remainder p is the re-timing offset. The interface allows the interpolator until 28 cycles after the marker to finish the shadow set (it takes 16), so a lead of 32 covers the latest case, a boundary in the last cycle of its slice. The set is re-timed by 1 - p/4 slice, which puts the filter results of every turn one slice after its boundary whatever its offset. The requirements place the marker about 500 ns (66.5 cycles) ahead of the beam's turn boundary, so the lead of at most 64 cycles is set by the integrator to place the block's boundary on the beam's. The read pass of the delay memory starts ``ADVANCE`` cycles before the boundary, limited to the lead less 12 cycles, so that the first two words of the pass can be read after the marker is known.

Supported turns are 20 to 256 slices (0.6 to 7.68 us). The next marker therefore never arrives before the current swap, and the delay memory's 256 words hold the longest turn.

Floorplan
---------

The outline is a rectangle of at most 1.6:1, sized for a starting utilization of 46% (standard cells with scan flops, plus macros, over the core area). The low utilization leaves room for the monitor bus, which crosses the array.

The six tap memories (596.48 x 118.78 um each) form two rows along the north and south core edges, with their pins facing the middle. The north row holds memories 0, 1 and 2 from west to east, and the south row memories 3, 4 and 5 from east to west. The filter groups follow the same U: the slice delay line enters group 0 at the north-west, runs east, turns south and returns west to group 5. Each group sits inside its memory, so the re-timing neighbour of every tap lies in the adjacent group, and the group partial sums run to ``fir_sum`` at the east.

The outer memories are flush with the core's west and east edges, with a 10 um halo between memories 0 and 1 and between 5 and 4. Both rows leave an aligned corridor of at least 60 um between memories 1 and 2 and between 4 and 3. With three memories and one halo taking 3 x 596.48 + 10 = 1,799 um, the corridor is W - 1,799 um, where W is the core width. At 1.6:1 and 46%,

    W = sqrt(1.6 x (A_cells + A_macros) / 0.46)

with A_macros = 6 x 70,850 + 49,490 = 474,600 um2. The corridor reaches 60 um at 520,000 um2 of standard cells. If the counted cell area is smaller, memories 2 and 3 leave the rows and stand as a pair at the east edge, facing each other across groups 2 and 3, and the outline is recomputed. The corridor is never narrowed.

The monitor pins and ``core_clk`` stand inside the corridors, so that each monitor stage stands within a few hundred um of its pins. The monitor bus runs on Metal2 and Metal4 through the corridor and across the array, never over a memory, because the memories block Metal1 to Metal4 and Metal5 carries the horizontal grid. The register port pins stand on the north edge over memories 0 and 1 and reach the array through the routing channel above the row. The rows are set back from the die edge by that channel, so that pins can stand anywhere along the north and south edges. The delay memory stands at the east edge between the rows, with ``turn_corr`` beside it. The lane receivers form a narrow strip at the west edge, with ``lane_deskew`` and ``slice_sum`` beside groups 0 and 5, close enough that every Gray bus is short.

Pins by side:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - side
     - pins, in order
   * - west
     - lanes 0 to 3 from north to south, each with its clock, reset, data and control
   * - east
     - ``drive0_in``, ``drive1_in``, ``dac0_out``, ``dac1_out``, ``tm_frame``, ``tm_rev``, ``tm_ramp``
   * - north, over memories 0 and 1
     - ``cfg_clk``, ``cfg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
   * - north, in the corridor
     - ``core_clk``, ``core_rst_n``, ``mon_in``
   * - south, in the corridor
     - ``mon_out``
   * - south
     - ``test_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

Power grid
----------

The grid uses Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical straps, and the TopMetal1 straps are the block's supply pins. TopMetal2 is left to the chip. Each memory's Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) are crossed by the Metal5 straps of a macro grid. Signals route on Metal1 to Metal5. Static IR drop must stay within 3% per rail, measured with feed points where the chip's TopMetal2 straps cross the block's TopMetal1 pins, at the pitch given in the integration notes.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - path
     - budget at the slow corner
   * - memory output to its register
     - 7.518 - 0.226 - 5.6 leaves about 1.6 ns, so the register stands at the pins
   * - multiplier
     - one full cycle for the product, the accumulate in the next
   * - Gray pointer bus
     - 6.0 ns latest arrival and 1.5 ns spread, at both corners
   * - monitor stage to stage
     - one cycle for about 1,000 um of wire
   * - monitor pin to stage and stage to pin
     - 7.518 - 0.226 - 3.4 - 2.835 (insertion delay at its limit, with derate) leaves about 1.06 ns, so each stage stands beside its pins
   * - lane input
     - 15.036 - 7.5 - 0.451 ns to the first register

Placed timing at the slow corner, with scan flops, clock gates, 5% OCV and uncertainty in, must come within about 5% of the period (core_clk WNS no worse than -0.38 ns) before routing starts. Long paths are fixed in the RTL.

Modes and test
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - mode
     - clocks
     - case analysis
   * - ``func``
     - ``core_clk``, ``rx_clk0`` .. ``rx_clk3``, ``cfg_clk``
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - ``test_clk`` through every test mux
     - ``test_mode`` = 1, ``scan_en`` = 1, every reset pin inactive

Full scan uses eight chains (``scan_in[7:0]`` to ``scan_out[7:0]``). Flops are swapped for scan flops after the floorplan and stitched by location after a first global placement. A chain that crosses clock domains does so through a lockup latch, and no chain ends on the first stage of a synchronizer. The scan ports stand in the RTL with the outputs tied low until the chains are stitched.

Size
----

``TAPS`` sets the number of filter groups and of tap memories (TAPS/4). It is a multiple of 4 from 16 to 32, and is 24. The plan's estimate was 32,000 cells: twelve 12 x 16 multipliers near 12,000, accumulators and sum tree near 4,000, the interpolator near 5,000, about 4,500 flops, and lanes, deskew, correction and registers near 6,000.

The first synthesis gave 27,507 cells with 5,181 flops, 14% below the estimate. The filter array, its sum and the interpolator take about 21,900 cells, the lanes and deskew 1,840, the correction unit 2,040, and the register port, register file and monitor pipe about 920. The interpolator stays near 5,000 cells because it blends one field per cycle, one unit per memory, and still completes the shadow set 16 cycles after the marker. More than 24 taps would need more than three tap memories to a row, which the outline cannot take, so the tap count stays at 24 and the size is taken as about 27,500 cells before scan and repair (33,700 placed, with the clock trees, repair buffers and scan).

Release 1.1
-----------

Release 1.1 adds four sticky bits to ``FLAGS``: bits 9 and 8 for a clipped output sample of channel c, and bits 11 and 10 for a saturated filter result of channel c. Without them a clipped drive looks like a correct one at the register port, and a tap table that overflows the filter output is not seen at all.

Each event is registered where it arises. ``turn_corr`` registers a clip event in the cycle in which it registers a saturated ``result_q``. ``fir_sum`` registers a saturation event only in the cycle that its slice-valid flag marks, because the three cycles between hold partial sums that may saturate while the finished sum does not. The event flops sit beside their sources and the sticky flops beside the register file, so the path between them has a full ``core_clk`` cycle and no new crossing is made.

The change is made on the routed layout of release 1.0 by a scripted ECO, so that the rest of the signed-off layout stays as it was. It adds about 30 cells: four event flops, four sticky flops with their set and clear logic, and one term each on the existing next-state logic of the read data bits 11 to 8. The new flops are scan flops, spliced into chains between two ``core_clk`` flops that are not the two stages of a synchronizer, and clocked from leaves of the ungated ``core_clk`` tree with spare fanout.

