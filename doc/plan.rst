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
     - Frame strobe register, multiframe count and the phase of the slice grid four edges ahead. Per lane a read side that searches for the marker, holds it and releases at the release slot, then checks every read, from the first frame strobe after a core reset on. Copies each lane's buffer head one cycle ahead of its use and assembles one sample per cycle.
   * - ``slice_sum``
     - ``core_clk``
     - Sums four samples into a 16-bit slice on the grid of the frame strobe.
   * - ``fir_group`` (x TAPS/4)
     - ``core_clk``
     - Taps 4g to 4g + 3 of both channels, active and shadow, one re-timer per channel that re-times each tap by the turn's offset as the swap loads it, one 16 x 12 multiplier per channel serving four taps in the four cycles of a slice, and four stages of the slice delay line.
   * - ``fir_sum``
     - ``core_clk``
     - Adds the group partial sums of each channel, scales and saturates to 16 bits. Registers a saturation event for each finished slice.
   * - ``tap_interp``
     - ``core_clk``
     - Marker and ramp input registers, tap memory reads, blend and shadow write, turn start, and the swap's four load steps and offset. Arbitrates the tap memories.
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

The SRAMs, clock gates, clock muxes, synchronizers and reset synchronizers stand behind the wrappers ``tap_mem``, ``turn_mem``, ``clock_gate``, ``clock_mux``, ``sync_bits``, ``reset_sync`` and ``core_reset_sync``.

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

Each domain has its own active-low reset, asserted asynchronously and released by a reset synchronizer in each domain that uses it, ``core_reset_sync`` for the core and ``reset_sync`` for every other.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - synchronized reset
     - domain
     - from
   * - core
     - ``core_clk``
     - ``core_rst_n``
   * - core, memory side
     - ``core_clk``
     - ``core_rst_n``, asserted from a flop at the second or third edge after it falls and released at the same edge as the core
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

The memory side resets the units whose registers drive a memory's inputs or decide what those load: the register core, the interpolator with its tap memories, the filter sum and the correction unit. The correction unit's output stage (the drive, result, clip and DAC registers) keeps the core reset on ``dac_rst_n``, so the DAC ports are zero from the assertion. Since the memory side is asserted just after a clock edge, a memory's inputs change only then and never inside its setup window, so every table word survives the reset. The core side is released only after the memory side has taken the reset, so that a pulse shorter than a cycle still reaches both.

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
     - held data qualified by the synchronized write pointer, copied one core cycle ahead of use
     - 6.0 ns, and the copy keeps at least one core cycle less the clock trees' insertion difference (6.6 ns at 7.518 ns) against the write that made the entry readable and against its rewrite, at every ``RELEASE`` up to 20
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

The turn boundary lies a programmed lead after the marker. The turn starts and the swap begins with ``slice_load`` at the FIR input edge e that holds the boundary on the grid in force, so the swap is never later than the lead, and the remainder p is the re-timing offset. ``lane_deskew`` gives the interpolator the grid four edges ahead (``grid_phase``), so that it finds that edge also after a ``RELEASE`` write. The interface allows the interpolator until 28 cycles after the marker to finish the shadow set (it takes 15), so a lead of 32 covers the latest case, a boundary in the last cycle of its slice. The requirements place the marker about 500 ns (66.5 cycles) ahead of the beam's turn boundary, so the lead of at most 64 cycles is set by the integrator to place the block's boundary on the beam's. The read pass of the delay memory starts ``ADVANCE`` cycles before the boundary, limited to the lead less 12 cycles, so that the first two words of the pass can be read after the marker is known.

The interpolator only blends, and writes the blended set into the filter groups' shadow taps, tap 0 first. The swap re-times the set by p as it loads it, which delays it by 1 - p/4 slice and puts the filter results of every turn one slice after its boundary whatever its offset. Each filter group loads tap j of both channels at edge e + j, the edge that starts the first cycle that reads it, through one re-timer a channel, and the neighbour of its tap 0 is tap 3 of the group before (zero for group 0). The correction unit and the register core take the offset at the marker (``TURN_OFFSET`` at edge M + 1) and again at the turn start, which corrects the offset predicted at the marker after a ``RELEASE`` write has moved the grid.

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

The first synthesis gave 27,507 cells with 5,181 flops, 14% below the estimate. The filter array, its sum and the interpolator take about 21,900 cells, the lanes and deskew 1,840, the correction unit 2,040, and the register port, register file and monitor pipe about 920. The interpolator stays near 5,000 cells because it blends one field per cycle, one unit per memory, and still completes the shadow set 15 cycles after the marker. More than 24 taps would need more than three tap memories to a row, which the outline cannot take, so the tap count stays at 24 and the size is taken as about 27,500 cells before scan and repair (33,700 placed, with the clock trees, repair buffers and scan).

Release 1.1
-----------

Release 1.1 adds four sticky bits to ``FLAGS``: bits 9 and 8 for a clipped output sample of channel c, and bits 11 and 10 for a saturated filter result of channel c. Without them a clipped drive looks like a correct one at the register port, and a tap table that overflows the filter output is not seen at all.

Each event is registered where it arises. ``turn_corr`` registers a clip event in the cycle in which it registers a saturated ``result_q``. ``fir_sum`` registers a saturation event only in the cycle that its slice-valid flag marks, because the three cycles between hold partial sums that may saturate while the finished sum does not. The event flops sit beside their sources and the sticky flops beside the register file, so the path between them has a full ``core_clk`` cycle and no new crossing is made.

The change is made on the routed layout of release 1.0 by a scripted ECO, so that the rest of the signed-off layout stays as it was. It adds about 30 cells: four event flops, four sticky flops with their set and clear logic, and one term each on the existing next-state logic of the read data bits 11 to 8. The new flops are scan flops, spliced into chains between two ``core_clk`` flops that are not the two stages of a synchronizer, and clocked from leaves of the ungated ``core_clk`` tree with spare fanout.

Release 1.2
-----------

Release 1.2 is a new implementation of the whole block from its RTL, with the same function, ports, registers, memories, outline, macro places and pins as release 1.1 and less power. Release 1.1 took 42.4 mW on the workload run, of which about 27.7 mW was clocking: 8.1 mW in the trees and gates and about 19.6 mW in the clock pins of flops, since a ``core_clk`` flop that never changes still takes 5.80 uW. Only 1,558 of the 5,203 flops stood behind the 19 clock gates. Release 1.2 moves about 1,700 more flops behind new gates, keeps each memory's enables low outside its accesses, and fills the leaves of the ``core_clk`` tree. The goal is at most 34.0 mW on the workload run, 20% under release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - change
     - content
     - expected saving on the workload
   * - 1
     - gates on the interpolator's blend pipeline and on each tap memory's output register
     - about 6.0 mW
   * - 2
     - gates on the levels and the output register of ``fir_sum``
     - about 2.1 mW
   * - 3
     - flops with a hold multiplexer onto gated clocks: the delay memory's output register, ``current_q``, ``next_q`` and ``hold_q`` of ``turn_corr`` and the lane buffer entries
     - about 1.5 mW
   * - 4
     - memory, write and read enables of every SRAM only in the cycles of an access
     - about 0.45 mW, by the macro's power model alone
   * - 5
     - leaf buffers of the ``core_clk`` tree loaded up to the fanout limit of 8, about 7 on average
     - about 0.6 mW
   * - 6
     - every clock gate open while its domain's reset is asserted
     - none

The savings sum to about 10.6 mW before the new gates' own clock power, so about 32 to 32.5 mW is expected. Nothing changes at the ports or in the registers. A register that now holds where it used to recompute may hold another value outside the cycles in which it is read, and each one is listed below with those cycles.

Every gate is a ``clock_gate`` with ``test_enable`` on ``scan_en``, so shift mode clocks every flop, and each enable comes from a flop through an OR gate with the inverted reset of its domain, so that the gate is open in reset. A gate's clock pin stands above the leaf buffers of its flops and sees the edge up to about 1.3 ns before the flop that launches its enable, with a skew limit of 0.6 ns, about 0.5 ns from the gate to its flops and 5% OCV on the launch. Enable paths therefore keep at least 1.5 ns of slack at the slow corner at placement with ideal clocks, and the gates' setup checks are read again with propagated clocks once the tree is built. Where a group's gates lie in both memory rows, each row has its own copy of the enable flop.

Layout
~~~~~~

The outline, macro places and orientations, halos, corridors, grid, pins and pin order are those of release 1.1. The core is therefore fixed at 1,880.64 x 1,175.58 um in the flow's settings, and the utilization that the floorplan reports follows from the cells. The eight scan chains are stitched by location again.

Global placement weighs a gate's clock nets lightly and leaves it near its enable flop. After the electrical repair the registers of each gate are therefore split at the median of their longer side until every cluster spans at most 300 um, down to clusters of 24 registers, each cluster gets its own copy of the gate, and every gate is moved to the median of its registers and legalized there. A copy shares the enable and test enable of its gate, so the function does not change, and the branch behind each gate stays short.

The leaves of the ``core_clk`` tree take up to 8 sinks within clusters of at most 100 um. With 60 um, release 1.1's tree averaged 4.3 sinks a leaf. The skew and insertion limits are those of release 1.1 for gated and ungated sinks alike: 0.6 ns and 2.7 ns for ``core_clk`` and 0.5 ns and 2.7 ns for each ``rx_clk``, at the slow corner. The lane gates sit in the ``rx_clk`` trees beside the Gray pointer flops, so the Gray bus bounds are reported again at both corners.

Each memory's clock pin joins a leaf of its output registers after the tree is built, as in release 1.1, so that the two see the same arrival. Every memory's output register now stands behind a gate, and the memory must see the edge of every access, so it takes the nearest ungated leaf of other registers with a free load instead, which the tree balances with the rest.

Interpolator and tap memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.2 the blend pipeline of ``tap_interp`` and the output register of each tap memory run on gated clocks, and each tap memory's enables are held low outside its accesses. The gates change none of the interpolator's outputs in a cycle in which their readers take them.

Edges are counted as in the interface document. M is the edge at which an accepted marker is sampled on ``tm_rev``. ``rev_accept`` is high in the cycle after M, and ``step_q`` holds k from edge M + k to edge M + k + 1 (k = 1 to 15). A gate passes an edge when its enable flop is high in the cycle that the edge ends.

Step sequence
^^^^^^^^^^^^^

Each tap memory is read at edges M + 2 to M + 11, and its output register takes the word one edge later. The pipeline handles channel 1 first and channel 0 five steps later, from tap 0 of each group up to tap 3, and writes each blended tap into the shadow taps unchanged. The filter groups re-time the set as the swap loads it.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - edges
     - channel 1
     - channel 0
   * - M + 2
     - read of point r
     -
   * - M + 3 to M + 6
     - reads of point r + 1
     -
   * - M + 4
     - ``previous_q`` loads point r
     -
   * - M + 5 to M + 8
     - ``low_q`` and ``difference_q`` take taps 0 to 3
     -
   * - M + 6 to M + 9
     - ``blend_q`` takes taps 0 to 3
     -
   * - M + 7
     -
     - read of point r
   * - M + 7 to M + 10
     - shadow writes of taps 0 to 3
     -
   * - M + 8 to M + 11
     -
     - reads of point r + 1
   * - M + 9
     -
     - ``previous_q`` loads point r
   * - M + 10 to M + 13
     -
     - ``low_q`` and ``difference_q`` take taps 0 to 3
   * - M + 11 to M + 14
     -
     - ``blend_q`` takes taps 0 to 3
   * - M + 12 to M + 15
     -
     - shadow writes of taps 0 to 3

The first edge whose data a shadow write uses is the load of ``previous_q`` at M + 4, and the last is the load of ``blend_q`` at M + 14. The blend gates therefore pass the 11 edges M + 4 to M + 14 of each turn. The span from the accepted marker to the last shadow write is 15 cycles, of which the pipeline needs these 11. A window one edge shorter at either end changes a shadow write, and a wider one costs only power.

Gated groups
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 20 30 8 22 20

   * - group
     - flops
     - gates
     - enable
     - open
   * - blend pipeline, groups 0 to 2
     - ``previous_q[g]`` 48, ``low_q[g]`` 12, ``difference_q[g]`` 13, ``blend_q[g]`` 12, so 85 a group and 255 in all
     - 3
     - ``blend_window_north_q``
     - edges M + 4 to M + 14
   * - blend pipeline, groups 3 to 5
     - the same, 255 in all
     - 3
     - ``blend_window_south_q``
     - edges M + 4 to M + 14
   * - tap memory output register, each of 6
     - ``rdata_q`` 48, 288 in all
     - 1 each, 6
     - ``read_q`` of the same ``tap_mem``
     - the edge after each read, so M + 3 to M + 12 and one edge for each table read of that memory

The blend pipeline holds 510 flops and the output registers 288, so 798 flops stand behind these 12 gates.

Each gate is a ``clock_gate`` with ``test_enable`` on ``scan_en``, so that shift mode clocks every flop. Its enable is its enable flop ORed with the inverted core reset, so that it is open while the core reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - gate
     - flops
     - enable
   * - ``g_blend[g].u_blend_gate``, g = 0 to 2
     - group g
     - ``blend_window_north_q || !rst_n``
   * - ``g_blend[g].u_blend_gate``, g = 3 to 5
     - group g
     - ``blend_window_south_q || !rst_n``
   * - ``g_memory[g].u_tap_mem.u_read_gate``
     - ``rdata_q`` of memory g
     - ``read_q || !rst_n``

Both window flops are loaded alike, with ``step_next`` in 3 to 13, and reset to zero. The tap memories stand in two rows, memories 0 to 2 in the north row and 3 to 5 in the south row, and each row's blend gates take the copy placed in that row, because one flop driving gates in both rows loses the setup margin of the gate's early clock. ``read_q`` is loaded with ``A_MEN && A_REN`` of its memory and stands beside the macro's pins with ``rdata_q``. The 8 enable flops are new. Every enable reaches its gate through one OR gate.

Memory enables
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - pin
     - release 1.1
     - release 1.2
   * - ``A_MEN``
     - ``enable``
     - ``enable``
   * - ``A_WEN``
     - ``write``, in every cycle
     - ``enable && write``
   * - ``A_REN``
     - ``!write``, in every cycle
     - ``enable && !write``

``enable`` is high only in the cycle of an access, a datapath read or a table access of that memory. ``A_MEN`` is therefore unchanged, and a memory whose ``A_MEN`` is low does nothing whatever the levels of ``A_WEN`` and ``A_REN``. The saving of this change rests on the macro's power model alone, which charges energy on each clock edge by the state of the pins.

``A_DOUT`` changes only on a read (``A_MEN`` and ``A_REN`` high), so ``rdata_q`` takes a new value only at the edge after a read, which is where the gate opens.

Stale registers
^^^^^^^^^^^^^^^

The following registers may hold other values than with every gate open outside the cycles in which they are read. In the cycles listed they hold the same values.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - register or output
     - holds
     - read
   * - ``previous_q``, ``low_q``, ``difference_q``, ``blend_q``
     - outside edges M + 4 to M + 14
     - by ``shadow_data`` in the ``shadow_write`` cycles, edges M + 7 to M + 10 and M + 12 to M + 15, and within the pipeline inside the window
   * - ``shadow_data`` (output)
     - outside the ``shadow_write`` cycles
     - by the shadow taps of each ``fir_group`` when ``shadow_write`` is high. The swap's shifts also take it into the first shadow element, and the next eight writes push that value out unread
   * - ``rdata_q`` of each tap memory (``memory_q[g]``)
     - between reads, and zero from reset until the first read, where release 1.1 had the macro's start output
     - by ``previous_q`` when ``load_previous_q`` is high (edges M + 4 and M + 9), by ``difference_q`` through the blend field selects (edges M + 5 to M + 8 and M + 10 to M + 13), and by ``tap_rdata_q`` when ``table_read_q[1]`` is high, two cycles after a table read is issued. In each of these cycles it holds the word read two edges earlier

A table read of memory g reads only that memory, and the address is held by the register file from the request to its acknowledge, so the field that ``tap_rdata_q`` takes comes from the word just read.

Verification
^^^^^^^^^^^^

Each changed part is compared with its release 1.1 version from reset, with free registers and ``scan_en`` held low. The SRAM macros are replaced on both sides by a pin model that reduces the pins to the access they make (a write with ``A_MEN`` and ``A_WEN``, a read with ``A_MEN`` and ``A_REN``) and passes it to a black box. The access is compared in every cycle, and both sides share the read data, which is free in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - part
     - compared
   * - tap memory
     - ``rdata_q`` two cycles after each read, when the interpolator takes it
   * - interpolator with its memories
     - ``shadow_data`` when ``shadow_write`` is high, ``tap_rdata`` when ``tap_ack`` is high, and ``rev_accept``, ``lead_used``, ``turn_offset``, ``swap_done``, ``turn_start``, ``shadow_write`` and ``tap_ack`` in every cycle

The table port is driven as the register file drives it: the request is low in reset and is held with its address, direction and data up to its acknowledge. A request whose address changes before its acknowledge reads another memory's output register, which in release 1.2 holds the word of that memory's last read, or zero before its first.

A gate held open or an enable one cycle wider changes no output and shows only in power. The unit testbench ``tap_gates_tb`` therefore counts the edges that each gate passes over 40 turns with table traffic, and checks them against the windows above: M + 4 to M + 14 for every blend gate, the edge after each read for every read gate, and every edge while the core reset is asserted.

Filter sum and filter groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The adder tree of ``fir_sum`` and its output register ``y_q`` recompute in every core cycle in release 1.1, although only one cycle in four carries a finished slice. In release 1.2 each level of the tree and ``y_q`` stand behind a clock gate of their own, which opens only at the edge at which that level takes the partial sums of a finished slice. The filter groups' gates also open while the core reset is asserted.

Slice timing
^^^^^^^^^^^^

Edge S is the ``core_clk`` edge that samples ``slice_load`` high, at which the filter groups load the slice into their delay lines. The groups add the four products of the slice at edges S + 2 to S + 5, so ``partial0`` and ``partial1`` hold the finished sums of every group in the cycle after edge S + 5. The slice then passes one level of the tree at each edge.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - register
     - loads at
     - from
   * - ``g_level[1].sum_q``
     - S + 6
     - ``partial0``, ``partial1`` of the six groups
   * - ``g_level[2].sum_q``
     - S + 7
     - ``g_level[1].sum_q``
   * - ``g_level[3].sum_q``
     - S + 8
     - ``g_level[2].sum_q``
   * - ``y_q``
     - S + 9
     - scaled and saturated ``g_level[3].sum_q``
   * - ``saturated_q``
     - S + 9
     - overflow of ``g_level[3].sum_q`` while ``valid_q[8]`` is high, else zero

``y_valid`` is ``valid_q[9]``, high in the cycle after edge S + 9, and ``turn_corr`` takes ``{y1, y0}`` into ``hold_q`` at edge S + 10 when ``y_valid`` is high together with ``y_turn_start`` or its own ``writing_q``. Nothing else in the block reads ``y0`` or ``y1``. ``y_valid``, ``y_turn_start`` and ``saturated`` are formed as in release 1.1 and keep their cycles.

Clock gates of the filter sum
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The valid shift register ``valid_q`` already marks the cycle before each of these edges, so every enable is one bit of it, ORed with the inverted core reset. No enable flop is added. ``valid_q`` sits in the same unit beside its gates, and each enable path is one flop and one OR gate long. The reset term reaches the gates from the core reset synchronizer through the buffers of the reset net, as it reaches the register file's settings gate, so that path is timed like any other enable path.

.. list-table::
   :header-rows: 1
   :widths: 26 26 10 22 16

   * - gate
     - flops
     - count
     - enable
     - open at
   * - ``g_level[1].u_sum_gate``
     - ``g_level[1].sum_q``
     - 186
     - ``valid_q[5] || !rst_n``
     - S + 6
   * - ``g_level[2].u_sum_gate``
     - ``g_level[2].sum_q``
     - 128
     - ``valid_q[6] || !rst_n``
     - S + 7
   * - ``g_level[3].u_sum_gate``
     - ``g_level[3].sum_q``
     - 44
     - ``valid_q[7] || !rst_n``
     - S + 8
   * - ``u_result_gate``
     - ``y_q``
     - 32
     - ``valid_q[8] || !rst_n``
     - S + 9

Level 3 has 66 bits in the RTL, of which synthesis keeps the 44 that the scaling reads (bits 32 to 11 of each channel), so the four gates cover the 390 flops of release 1.1's netlist. Each gate passes one clock edge a slice, and every edge while the core reset is asserted. ``scan_en`` opens all four in shift mode.

Four gates are enough. ``fir_sum`` is a compact cluster of about 2,000 cells at the east edge between the memory rows, so every gate stands within that cluster and beside its flops, and the largest level has 186 flops, which the tree builder serves with its own leaf buffers behind the gate. A gate for each channel would halve the loads without saving power, since both channels open at the same edges. The enables of the tree are the same bits of ``valid_q`` for any number of taps: level L opens at S + 5 + L on ``valid_q[L + 4]``, and ``y_q`` on ``valid_q[LEVELS + 5]``.

Registers with stale values
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each register below now holds the slice it last took until the next slice reaches it, where release 1.1 reloaded it in every cycle with the partial sums of the slices in flight. Its readers take it only in the cycle given.

.. list-table::
   :header-rows: 1
   :widths: 26 28 46

   * - register
     - holds
     - reader and the edge at which it takes the value
   * - ``g_level[1].sum_q``
     - from S + 6 to the next slice's S + 6
     - ``g_level[2].sum_q`` at S + 7
   * - ``g_level[2].sum_q``
     - from S + 7 to the next slice's S + 7
     - ``g_level[3].sum_q`` at S + 8
   * - ``g_level[3].sum_q``
     - from S + 8 to the next slice's S + 8
     - ``y_q`` and ``saturated_q`` at S + 9 (``saturated_q`` takes zero in every other cycle, as before)
   * - ``y_q`` (``y0``, ``y1``)
     - from S + 9 to the next slice's S + 9
     - ``turn_corr`` ``hold_q`` at S + 10, while ``y_valid`` is high

The chain holds for any spacing of ``slice_load``, also closer than four cycles after a change of ``RELEASE`` or a frame strobe off the grid, because every level is clocked at the one edge at which the next level or ``y_q`` takes its value for that slice.

Filter groups in reset
^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 20 20 10 50

   * - gate
     - flops
     - count
     - enable
   * - ``u_delay_gate``
     - ``delay_q``
     - 64
     - ``slice_load || !rst_n``
   * - ``u_shadow_gate``
     - ``shadow_q``
     - 108
     - ``shadow_write || swap[0] || swap[1] || swap[2] || !rst_n``
   * - ``g_active[j].u_active_gate``, j = 0 to 3
     - ``active_q`` of tap j, both channels
     - 24 each
     - ``swap[j] || !rst_n``

Six groups give 36 gates over 1,608 flops. ``swap[j]`` is high in the cycle that ends with edge e + j of a swap, where e is the FIR input edge at which the turn starts. The shadow gate also opens for the swap's first three loads, which shift the shadow taps so that tap j of each channel stands at the re-timer's input in cycle j. The gates open while the core reset is asserted, as the register file's settings gate does. The hardware clears these flops by the level of the reset either way. A two-state start in which the core's internal reset begins low has no reset edge, so the flops are cleared only by a clock edge that reaches them with the reset low. Behind a closed gate the active taps kept their start values through such a reset, and the ``registers`` run of the testbench read ``0c00`` from ``FLAGS`` from the start ``+verilator+rand+reset+2`` with seed 1. Outside the reset each active gate opens at the edge that starts the first cycle in which its tap of the new set is read, so the filter groups hold no register with a stale value in a cycle in which it is read.

Checks
^^^^^^

Each unit is compared with its release 1.1 version from reset, with ``scan_en`` held low. ``fir_sum`` is compared at ``y0`` and ``y1`` in the cycles in which ``y_valid`` is high, and at ``y_valid``, ``y_turn_start`` and ``saturated`` in every cycle. ``fir_group`` is compared at every output in every cycle, with the edge at which the reset ends taken as not clocking the flops, because the reset synchronizer releases the reset after an edge. Unit tests count the edges of every gated clock of both units against the windows above over several turns, a core reset and a stretch of shift mode, so that a gate held open or an enable one cycle wider or shorter fails. The ``fir_group`` test also starts with the reset low and no falling edge, and requires the delay line and the taps to be zero after it.

Correction unit, delay memory and lane buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.2 the registers of ``turn_corr`` that kept their value through a hold multiplexer, the output register of the delay memory and the entries of the four lane buffers run on gated clocks. The delay memory's enables are held low outside its accesses. Each gate is a ``clock_gate`` with ``scan_en`` on its test enable, and its enable is ORed with the inverted reset of its domain, so that it is open while that reset is asserted.

A gate passes an edge when its enable is high in the cycle that the edge ends. A window is given as the cycles in which the enable is high.

Gated groups
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 22 18 10 26 24

   * - gate
     - flops
     - count
     - enable
     - window
   * - ``u_turn_corr.u_current_gate``
     - ``current_q``
     - 32
     - ``start_q`` OR (``phase_q`` = 3)
     - one cycle in four, and the cycle of ``start_q`` once a read pass
   * - ``u_turn_corr.u_next_gate``
     - ``next_q``
     - 32
     - ``phase_q`` = 0
     - one cycle in four
   * - ``u_turn_corr.u_hold_gate``
     - ``hold_q``
     - 32
     - ``y_valid`` AND (``y_turn_start`` OR (``writing_q`` AND NOT ``write_word_q[8]``))
     - the cycle of each filter result of a turn being written, one in four in steady operation
   * - ``u_turn_corr.u_turn_mem.u_read_gate``
     - ``rdata_q``
     - 32
     - ``read_issued_q``
     - the cycle after each read, and the first cycle after the core reset
   * - ``u_lane_rxN.g_entry[i].u_entry_gate`` (8 a lane)
     - ``entry_q[i]``
     - 9 (lanes 0 and 2), 7 (lanes 1 and 3)
     - ``write_binary_q[2:0]`` = i
     - one ``rx_clkN`` cycle in eight

The correction unit's three enables are exactly the conditions under which release 1.1 loads these registers, so the registers hold the same value in every cycle. Each enable is formed from flops of ``turn_corr`` and from ``y_valid`` and ``y_turn_start``, which leave flops of ``fir_sum``, through at most three gates before the OR with the reset.

``read_issued_q`` is a new flop in ``turn_mem``, loaded with the memory enable and a low write enable, which is the read enable of the macro. Its reset value is one, so that the gate also opens in the first cycle after a core reset. ``A_DOUT`` changes only at the edge of a read and keeps the last word read through a core reset, so ``rdata_q`` then takes the word that release 1.1 takes at that edge and equals release 1.1's register in every cycle.

The lane gates stand in the ``rx_clkN`` trees beside the Gray pointer flops. Each decodes the three low bits of the binary write pointer, which counts one entry a cycle, so the entry written is the one that release 1.1 writes at the same edge. The lane's reset is ``rst_n`` of ``lane_rx``.

The gates total 36: four in the correction unit and delay memory over 128 flops, and 32 in the lane receivers over 256 flops. One flop is added (``read_issued_q``).

Delay memory enables
^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - pin
     - release 1.1
     - release 1.2
   * - ``A_MEN``
     - high in the cycle of an access
     - unchanged
   * - ``A_WEN``
     - high in the cycle of a write
     - unchanged
   * - ``A_REN``
     - NOT write, so high in every cycle without a write, idle cycles included
     - high in the cycle of a read only

Release 1.1 already holds ``A_REN`` low in the write cycles, so the macro never writes through to ``A_DOUT``. With ``A_MEN`` low the macro does nothing whatever its read enable, so the change saves power only by the macro's power model, which charges energy per clock edge by pin state. ``A_DOUT`` changes at the same edges as before.

After a write to the delay memory through the register port, ``reg_rdata`` shows the written channel's half of the last word that the memory gave to a read. This still holds, because a write does not change ``A_DOUT`` and ``rdata_q`` keeps release 1.1's value in every cycle, also across a core reset.

Registers outside their readers' cycles
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

No gated register holds another value than in release 1.1 in a cycle in which it is read.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - register
     - value outside the window
     - readers
   * - ``current_q``, ``next_q``, ``hold_q``, ``rdata_q``
     - release 1.1's value in every cycle
     - the correction datapath, the memory write port and ``delay_rdata`` with ``delay_ack``
   * - ``entry_q``
     - All eight entries load the restored octet while the lane's reset is asserted, where release 1.1 loads entry 0 only. An entry not yet written after the reset holds that value (zero) and not its earlier contents.
     - ``lane_deskew`` uses an entry only after the synchronized write pointer has passed it, from a copy made at least one core cycle after the write, and no octet written before a lane restart is read after it.

Release 1.3
-----------

Release 1.3 implements release 1.2's RTL again, with groups of spare cells over the whole standard-cell area and decoupling capacitors in the free sites. The function, ports, registers, memories, outline, macro places, halos, corridors, grid, pins and pin order are those of release 1.2. Until now every change after tape-out needed new base masks, because no spare cells stood on the die. A later change in metal alone needs cells already placed near the logic that it changes, with a clock, a reset and a scan path that need no new base layer.

Spare groups
~~~~~~~~~~~~

Each group holds 16 cells in 70.08 um of row, about 265 um2. The mix covers the usual changes after first silicon: a control term inverted, gated or added, a sticky status bit set by an event and cleared through the register port, a load condition moved by one cycle, and a constant changed on a few bits of a compare or a saturation.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - count
     - tied to
   * - ``flop``
     - ``sg13g2_sdfrbp_1``
     - 2
     - data input low
   * - ``nand``
     - ``sg13g2_nand2_1``
     - 2
     - high
   * - ``nor``
     - ``sg13g2_nor2_1``
     - 2
     - low
   * - ``inv``
     - ``sg13g2_inv_1``
     - 2
     - high
   * - ``mux``
     - ``sg13g2_mux2_1``
     - 1
     - high
   * - ``xor``
     - ``sg13g2_xor2_1``
     - 1
     - low
   * - ``aoi``
     - ``sg13g2_a21oi_1``
     - 1
     - high
   * - ``oai``
     - ``sg13g2_o21ai_1``
     - 1
     - high
   * - ``buf``
     - ``sg13g2_buf_4``
     - 1
     - high
   * - ``tiehi``
     - ``sg13g2_tiehi``
     - 2
     - 16 inputs
   * - ``tielo``
     - ``sg13g2_tielo``
     - 1
     - 8 inputs

The three tie cells carry exactly the 24 tied inputs of a group at the fanout limit of 8, so a change that adds a cell also needs a further tie cell. Gate outputs are left open.

The standard-cell area between the memory rows is 1,880.64 x 918.02 um. Groups stand on a grid of 10 columns and 5 rows over it, 188.06 x 183.60 um apart, so that every site of the array lies within about 186 um (Manhattan) of a grid point. Columns count from the west and rows from the south. Points (8,2) and (9,2) fall on the delay memory, and each of them gets two groups, just outside the memory's halo to the north and to the south. Moving both to one side would leave sites beside the memory about 206 um from the nearest group. The array therefore holds 52 groups. Each lane gets one more group at the median of its buffer entries, and the register port one more at the median of its cells, 57 groups and 912 cells in all.

.. list-table::
   :header-rows: 1

   * - groups
     - instance names
     - clock
     - reset
   * - array
     - ``spare_<column>_<row>_<kind><n>``, with ``n`` or ``s`` after the row for the two groups of a point on the delay memory
     - ``core_clk`` after its test mux
     - core reset
   * - lane n
     - ``spare_lane<n>_<kind><n>``
     - ``rx_clk<n>`` after its test mux
     - the lane's ``rx_clk`` reset
   * - register port
     - ``spare_reg_<kind><n>``
     - ``cfg_clk`` after its test mux
     - ``cfg_clk`` reset

Groups are placed after detailed placement and before the clock tree. Each group's cells start at its grid point and are legalized with every other instance locked, so they take the free sites nearest the point, move no functional cell and lengthen no functional wire. They are fixed from then on, and their gates and tie cells are kept from repair.

Spare flops are clocked from the clock net between the test mux and the first clock gate, so the tree puts them on ungated leaves beside their group. Most registers around a group stand behind gates that open one cycle in four, a few cycles a marker or once a turn, and a sticky bit on such a clock would lose every event outside its window. The tree is built after the groups are placed, so they count in its skew and in the leaves' fanout limit of 8. Each flop takes the reset net of its domain's synchronizer nearest to it, and the scan enable net of the nearest scan flop, both below the fanout limit. It joins a chain after the nearest flop of its domain whose successor in the chain is a flop of the same domain, so no lockup latch is needed and no synchronizer stage gains a load. The chains are walked again afterwards and their list replaces the one from scan stitching.

A later change in metal alone finds its cells by name, takes the inputs it needs off the tie cells, connects them and the open outputs, and routes only the changed nets. A flop taken into use keeps its clock, reset and scan path, so it is balanced in the tree and scanned. Its data input comes off the ``tielo`` cell and its output is already in a chain, so it can drive logic directly.

The 114 spare flops cost about 0.7 mW of clock and flop power at the workload, and their leaves about 0.1 mW more. An unclocked spare flop would need a clock wire and a new leaf load in the change that uses it, which a change in metal alone cannot balance. Utilization counted at the floorplan stays at release 1.2's 45.76%, since the spares are placed later. With the spares it is about 46.4%, and both figures are reported.

Decoupling capacitance
~~~~~~~~~~~~~~~~~~~~~~

The supply's switched capacitance per core cycle is P / (V^2 f), taken from steady operation at the workload's turn length: 38.8 mW at the typical corner (an estimate of release 1.2) over 1.44 V^2 and 133 MHz, about 203 pF. The decap cells hold thin-oxide MOS gates of 1.42 um2 (``sg13g2_decap_4``) and 2.84 um2 (``sg13g2_decap_8``), whose capacitance is taken from the kit's oxide, 15.41 fF/um2 for NMOS and 17.52 fF/um2 for PMOS. A ``sg13g2_decap_8`` then gives about 48 fF in 12.70 um2. The aim is five times the switched capacitance, about 1.0 nF, which needs about 21,000 ``sg13g2_decap_8`` or 0.27 mm2 of the roughly 1.04 mm2 of free sites.

The free sites take decap cells in the finish stage, ahead of plain fill, after detailed routing. The settings of releases 1.0 to 1.2 kept decaps out because of a conflict with rule M1.b (Metal1 space of 0.18 um) beside some cells, which no run showed. It was looked for on release 1.2's layout filled with decaps and in every abutment of a decap with a kit cell, and it did not occur, since the decaps keep their Metal1 at least 0.13 um inside their edges and no kit cell brings its own closer than 0.105 um to an edge. The finish stage still finds, from the cells' views, every cell side where an abutted decap would bring Metal1 under the rule and gives that side a one-site guard of plain fill, and the router checks the filled layout and stops the stage on any Metal1 violation. With the kit's cells no side needs a guard. Plain fill of four and eight sites is left out of the decap fill, since the filler takes the widest cell first and would leave the decaps only the gaps.

Decaps placed before detailed routing were clean as well, but they slowed the router by about 40% and took sites from its antenna repair for no gain.

Release 1.4
-----------

Release 1.4 adds one sticky status bit to release 1.3, ``TURN_OVERRUN`` in bit 12 of ``FLAGS``, and makes it in metal alone: free spare cells of release 1.3's groups are connected by new wires, and every cell, spare, decap and fill included, stays where it is. The chip's base masks of release 1.3 are used again. The bit and its cycle are given in the interface specification (sections Registers and Correction).

Sources
~~~~~~~

The head keeps release 1.3's RTL, testbench, cases, model and scripts, so ``make`` rebuilds release 1.3's final database from them and its DEF keeps the checksum 5e0d7061 (``eco/release_1_3.md5``). The change is two patches in ``eco/``. ``eco/turn_overrun_rtl.patch`` gives ``turn_corr`` the event output and ``reg_core`` bit 12 of ``flags_q``, and ``eco/turn_overrun_bench.patch`` adds the bit to the model, the new sequences to the cases and a plusarg for the case folder to the testbench. ``make eco-sources`` copies ``rtl``, ``tb``, ``tests`` and ``model`` to ``build/eco/src`` and applies both, and ``eco/design.json`` names the patched copy. ``make eco-synth`` synthesizes the patched RTL, the reference of the equivalence checks.

The event is ``y_valid`` with ``write_word_q[8]`` and without ``y_turn_start``. After the write side of a turn stops at its 257th slice, ``write_word_q`` holds 256 until the next boundary, so every slice of an overrun sets the bit, and a clear during an outage of markers is followed by a new set within one slice.

The change in the layout
~~~~~~~~~~~~~~~~~~~~~~~~

The stage ``flow/eco.tcl`` (``make eco``) reads release 1.3's final database after make has compared its DEF with the checksum. It finds each term by its structure in that netlist, not by a net name:

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - term
     - net in release 1.3
     - found as
   * - ``y_valid``
     - ``u_fir_sum.valid_q[9]``
     - output of the last stage of the filter's valid pipeline
   * - ``y_turn_start``
     - ``u_fir_sum.turn_q[9]``
     - output of the last stage of the turn pipeline
   * - ``write_word_q[8]``
     - ``u_turn_corr.write_word_q[8]``
     - output of that register
   * - write decode of ``FLAGS``
     - ``_01203_``
     - the input of the twelve flags' clear gates beside their command data bit; synthesis gave it through two inverters of one net, and the copy with fewer loads nearer the read decode is taken
   * - command data bit 12
     - ``u_reg_core.command_wdata_q[12]``
     - output of that register
   * - read decode of ``FLAGS`` in the decode state
     - ``_01138_``
     - the partner of ``flags_q[11:9]`` in the AND terms of ``rdata_q[11:9]``, which no other register feeds
   * - data leg of ``rdata_q[12]``
     - ``_00954_``
     - the input of ``rdata_q[12]``'s hold gate (``a21o``) outside the term that holds the register's own output

The three registers of the event are checked to have no clock gate between them and the core clock's test mux, so each term is a pulse or a level in ungated cycles. Every tapped net drives fewer than 8 loads before the change, so no ``buf_4`` is needed in front of one, and the stage stops rather than guess which loads to move if one does.

The event's gates are taken from the group nearest to its terms, and the flag's from the group nearest to the decodes and the read register:

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - spare
     - cell
     - function
   * - ``spare_7_3_nand0``
     - ``sg13g2_nand2_1``
     - NOT (``y_valid`` AND ``write_word_q[8]``)
   * - ``spare_7_3_nor0``
     - ``sg13g2_nor2_1``
     - the event, with ``y_turn_start``
   * - ``spare_7_3_buf0``
     - ``sg13g2_buf_4``
     - drives the event over about 200 um to the flag's group
   * - ``spare_6_3_nand0``
     - ``sg13g2_nand2_1``
     - NOT clear, from the write decode and command data bit 12
   * - ``spare_6_3_aoi0``
     - ``sg13g2_a21oi_1``
     - NOT (event OR (flag AND NOT clear))
   * - ``spare_6_3_inv0``
     - ``sg13g2_inv_1``
     - the flag's next state
   * - ``spare_6_3_flop0``
     - ``sg13g2_sdfrbp_1``
     - the flag, ``u_reg_core.flags_q[12]``
   * - ``spare_6_3_mux0``
     - ``sg13g2_mux2_1``
     - the flag in place of the data leg while the read decode is high

The read decode is high only in the decode state of an access to index 6, when the access completes and no other register drives bit 12, so the mux puts the flag on the data leg exactly where the RTL puts ``flags_q[12]``, and the hold term of ``rdata_q[12]`` never sees it. Between accesses ``rdata_q[12]`` holds as before, so a read that the port is copying to ``cfg_clk`` is never torn. The flop keeps its clock on the ungated ``core_clk`` tree, its core reset and its place in its scan chain. Its output net takes the RTL register's name, so equivalence pairs the two, and the instance names stay the spares' own, since they are on no mask.

The stage connects the cells, takes the touched nets' wires off, and routes them again by incremental global and detailed routing, the router's antenna cure held to bridges on other layers, because a diode would be a new cell. A hook holds the touched nets to Metal2 to Metal4, so that a bridge on Metal5 stays possible. Hold would be repaired only with free spare buffers or a longer wire. The new paths met hold at every corner without repair, so the stage has no repair step and stops on a miss. The stage compares the start and result DEF cell by cell and net by net, and stops on any cell added, removed, resized or moved, any other net rerouted or removed, a supply net changed, a router or antenna violation, a touched net above Metal4 or a negative slack on the new paths. It writes the list of spares in use, which the spare check takes.

Sign-off
~~~~~~~~

``signoff/blff_eco.toml`` is the variant ``blff-eco`` of ``blff``, with the same limits, the power goal of 34.0 mW and a ``[frozen]`` table that keeps the base layers, placement, pins, pin order, outline and clock tree against the rebuilt release 1.3 DEF, with nothing excepted. Its synthesized netlist is the patched RTL's, so ``equiv`` and ``rtl`` compare the changed netlist with the patched RTL. The own checks run on the changed layout: the spare check with the list of spares in use, the scan shift simulation, the four-state reset check with the patched RTL, and the comparison of the mask layers of the release 1.3 and release 1.4 GDS (``make check-masks``), which lists the layers that differ and fails on any at ``Cont`` or below. ``make signoff`` and ``make release`` build release 1.4; ``make signoff-1.3`` and ``make release-1.3`` build release 1.3 from the same head.

Release 2.0
-----------

Release 2.0 implements release 1.4's function again on a die of at most 1,759,000 um2, three quarters of release 1.4's 2,345,377 um2. The outline of releases 1.0 to 1.4 was sized for a starting utilization of 46%, and the routed release 1.3 holds its standard cells at about 36% of the rows. Because the outline and the pin positions change, the chip must place the block again, so the release is numbered 2.0. The RTL, testbench, cases and model are release 1.4's, folded into the head, and the synthesis, scan and clock structure, constraints, memories and registers are unchanged. For release 2.0 the outline below replaces the starting utilization of 46%, which releases 1.0 to 1.4 keep.

Release 2.0's floorplan, pins, spare grid and settings are files of its own (``flow/compact``), which ``compact.mk`` selects. Every other stage runs release 1.3's script with release 2.0's settings, and release 1.3's files stay as released, so that releases 1.3 and 1.4 still build from the head with their checksums.

Outline
~~~~~~~

The core keeps release 1.x's die margins of 20.16 um at the sides and 22.68 um at the top and bottom (whole sites and rows). A row of two tap memories and the corridor sets the core's width, and the east column of memories and bands sets its height.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 2.0
     - release 1.4
   * - core, um
     - 1,290.24 x 1,273.86
     - 1,880.64 x 1,175.58
   * - die, um
     - 1,330.56 x 1,319.22
     - 1,920.96 x 1,220.94
   * - die area, um2
     - 1,755,301
     - 2,345,377
   * - core aspect
     - 1.01:1
     - 1.60:1
   * - utilization at the floorplan (cells with scan flops, and macros, over the core)
     - 61.48%
     - 45.76%
   * - corridor between the memories of each row, um
     - 97.28
     - 81.20

The core is 2,688 sites by 337 rows. The die is 74.8% of release 1.4's.

Memory arrangement
~~~~~~~~~~~~~~~~~~

No outline of the target area holds three tap memories in a row. Three memories and a halo take 1,799 um, so with a corridor a row needs about 1,860 um, and at 1.6:1 the core would be at least 1,162 um tall, about 2.16 mm2. Each row therefore holds two tap memories with the corridor between them, and memories 2 and 3 and the delay memory stand in the east half, between the rows. No memory is turned: a turned memory's Metal4 supply stripes would run parallel to the Metal5 straps, which then could not cross them, and a column of two turned tap memories is 1,203 um tall.

Every memory's pin edge must face standard cells across a channel that takes its wires and tie cells. A tap memory has 266 signal pins on its 596.48 um edge, 2.24 um apart, of which 156 are in use and 110 are BIST and delay inputs that are tied. The delay memory has 186 on 416.64 um. The wires leave the edge on Metal2 and Metal4, which have 1,242 tracks each along a tap memory, so the pins take about a fifth of one layer. The 110 ties need 14 tie cells at the fanout limit of 8. The output registers stand at the pins with no logic in front, about 9,000 um2 of flops for a tap memory, a strip about 25 um deep at 60% along the edge. With the 10 um halo, a channel of about 60 um holds a memory's pins, ties and registers, and a band of 140 um holds a channel and a filter group (about 45,000 um2 with its share of buffers). Every band of the column is checked against 140 um.

Two arrangements were sized against this outline. Both keep memories 0 and 5 at the west end of the north and south rows, memories 1 and 4 at the east end, the corridor between them, and the lanes at the west edge.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - A, column flush with the east edge (chosen)
     - B, memories 2 and 3 facing each other
   * - column from north to south
     - 1 facing south, band 180 um, 2 facing south, band 140 um, delay memory facing south at the east edge, band 180 um, 3 facing north, band 180 um, 4 facing north
     - 1 facing south, band 170 um, 2 facing south, band 250 um, 3 facing north, band 378 um with the delay memory at the east edge facing north, 4 facing north
   * - pin edges
     - every edge faces a band; memory 2 faces the delay memory's back across 140 um, and the delay memory and memory 3 face each other across 180 um, two channels in one band
     - every edge faces a band; the delay memory faces memory 3's back, and memory 4 faces the delay memory's back, in one band
   * - narrowest channel
     - 140 um (memory 2's pins), and 90 um a pin edge in the band that memory 3 and the delay memory share
     - 170 um, but the band of the delay memory holds two channels and the memory in 378 um
   * - corridor
     - 97.28 um
     - 97.28 um
   * - standard-cell region
     - west half 596.48 x 1,036.30 um, corridor, four bands of 596.48 um; the 179.84 um west of the delay memory join the two middle bands
     - west half and corridor as A, three bands
   * - path from the east pins to ``turn_corr``
     - the east pins face the band of the delay memory's pins, within about 100 um of their registers
     - the east pins face the band of the delay memory, as A, but at the south edge of the column, about 650 um from ``fir_sum``
   * - slice delay line
     - five hops of up to about 650 um
     - five hops of up to about 650 um
   * - Gray buses
     - lanes and deskew at the west edge, as in release 1.x
     - the same

A was taken, because its delay memory stands at mid-height beside the east pins and ``fir_sum``, and because in B the delay memory faces the back of memory 3 and memory 4 the back of the delay memory in one band of 378 um. In A the delay memory and memory 3 also share a band, whose 180 um hold their two channels of about 60 um and ``turn_corr``. The column's memories stand at these heights (lower left corners, in um, memories flush with the east edge at x = 713.92, the delay memory at x = 893.76):

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - memory
     - y
     - orientation
     - pins face
   * - tap memory 1
     - 1,177.76
     - R0
     - south, the north band
   * - tap memory 2
     - 878.98
     - R0
     - south, the upper band
   * - delay memory
     - 620.20
     - R0
     - south, the lower band
   * - tap memory 3
     - 321.42
     - MX
     - north, the lower band
   * - tap memory 4
     - 22.68
     - MX
     - north, the south band

Memory 0 stands at (20.16, 1,177.76) in R0 and memory 5 at (20.16, 22.68) in MX. The bands are 180.00, 140.00, 180.00 and 179.96 um from memory edge to memory edge.

Corridor and pins
~~~~~~~~~~~~~~~~~

The corridor runs from the north edge to the south edge between memories 0 and 1 and between 5 and 4, 97.28 um wide. The 130 north pins in it (``core_clk``, ``core_rst_n``, ``mon_in``) take 62.4 um on Metal2 alone at 0.48 um, so they alternate between Metal2 and Metal4, 0.75 um apart, and the 128 ``mon_out`` pins do the same at the south edge. Between the rows the corridor opens to the west half, so the monitor bus between the two stages is not held to it. The register port's 53 pins stand over memory 0, about 11 um apart, and reach the array through the channel above the row and the corridor. The east pins stand beside the band of the delay memory's pins, 2.05 um apart on Metal3, so that their wires reach ``turn_corr`` without passing a memory. Every pin keeps its side and its place in the order along that side as release 1.4 has them, which ``make check-pin-order`` compares.

Each monitor stage is fenced beside its pins as in release 1.x, three times as wide as the pin span and set back 20 um from the row, so half of each stage stands west of the corridor, 181 to 343 um from its pins. The fence is moved west where it would reach into the halo of the east column, because the mouths of the bands carry the tap memories' data and the filter groups' taps across the corridor, and a fence there gave three tracks of overflow. Between the rows the corridor holds no cells, which keeps its tracks for those wires and for the hold buffers in front of the memories' corners.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

Power grid, placement, clock trees, scan stitching, routing and repair are release 1.3's stages. Four settings change with the outline, each for the reason given in ``flow/compact/settings.tcl``: the target density of global placement rises from 0.60 to 0.70, because the rows hold about 57% of cells against 36%, the spare grid becomes 7 by 6, the corridor between the rows is kept free of cells, and Metal3 keeps 0.35 of its tracks in global routing instead of 0.5, because the wires out of the bands turn into the corridor at the memories' corners.

The placer puts each filter group where its wires to the interpolator and to its neighbours are shortest, not beside its memory, as in release 1.3. Groups 1 to 3 stand in the west half, and the bands of the column hold mostly the memories' registers, the interpolator and ``turn_corr``. The groups' centres lie about 275 to 650 um apart along the slice delay line, which one core cycle covers with margin. Holding each group to the band in front of its memory was tried and left out: the groups then took the sites that the memories' output registers need at the pins, memory 2's reads missed setup by 0.88 ns after the clock tree, and global routing failed with 16% of the die over its capacity (run 39).

Spare cells and decaps
~~~~~~~~~~~~~~~~~~~~~~

The spare groups follow release 1.3's rule. The array between the rows takes a grid of 8 columns and 6 rows, 161.3 x 169.4 um apart, and a grid point on a memory or its halo gets a group on each side of it, north and south. Eight columns keep every grid point out of the corridor, which holds no cells. The array holds 59 groups, the four lanes and the register port one each, 64 groups and 1,024 cells in all, and every array site lies within 200 um (Manhattan) of a group. Decaps fill the free sites after detailed routing as in release 1.3, outside the corridor between the rows, which holds no cells. The rows are fuller, so they take about 1.3 nF, above the aim of 1.0 nF. A later change in the base layers must first free sites by removing decaps, as the integration notes describe.

Release 2.1
-----------

Release 2.1 is release 2.0 at a core clock of 6.65 ns (150.4 MHz), for a controller whose ADC samples at 150 MS/s. Its function, ports, registers, outline, memory places, pins and pin order are release 2.0's, so a chip can take it in release 2.0's place with the grade's timing models and constraints and the changes to its settings that the integration notes list. ``rtl/`` stays release 2.0's RTL, and no RTL change was needed for the grade.

Clocks of the grade
~~~~~~~~~~~~~~~~~~~

``core_clk`` is 6.65 ns and ``rx_clk0`` to ``rx_clk3`` are 13.3 ns, half the sample rate. ``cfg_clk`` stays 40 ns, and scan shift stays 25 MHz on every clock. The period is not 6.667 ns, because 40 ns is then six core periods less 2 ps, and the ``cfg_clk`` edge that the test mode run looks for, 0.07 to 0.22 ns after a core edge, would drift by 2 ps a cycle and not come before the run's watchdog. At 6.65 ns the phase moves 0.1 ns a cycle and the half period is a whole number of picoseconds. The setup uncertainty stays 0.226 ns on ``core_clk`` and 0.451 ns on the lane clocks, 3.4% of the grade's periods, and hold uncertainty 50 ps. The port budgets stay in ns. Shift mode has no clock that the grade changes, so release 2.1 reads release 2.0's shift constraints (``constraints/blff_shift.sdc``) and has its own functional constraints (``constraints/fast/blff_func.sdc``).

The settings keep their ranges in core cycles, so their spans in time shrink by 11.5%: ``LEAD`` is at most 425.6 ns, so the chip delays ``tm_rev`` by at least 74.4 ns, the ADC and DAC paths outside the block share 166.3 ns at ``LEAD`` 64, turns of 20 to 256 slices last 0.53 to 6.81 us, and the 24 taps span 638.4 ns. The integration notes give these figures for both grades.

Case set
~~~~~~~~

The locked cases give the register port's timing in core cycles, sized for 7.518 ns, while the handshake runs on ``cfg_clk`` and takes as long in ns at either grade. The grade's cases (``tests/cases_fast``) come from ``tests/grade_cases.py``, which runs the locked generator with those constants restated from the same time in ns, rounded up: the access deadline (73 cycles) and the read-taken window (19 cycles), and three that follow from them, without which the generator stops at 6.65 ns (the swap run's ``LEAD`` writes start 80 cycles ahead of their marker, and the resets and advance runs keep their length in ns). At 7.518 ns the generator writes the locked cases byte for byte. The grade's design description (``design_fast.json``) runs the locked bench at 6.65 ns on these cases.

Flow
~~~~

Release 2.1's flow is release 2.0's with settings and five stage scripts of its own in ``flow/fast``, which ``fast.mk`` runs in ``build/fast``. Synthesis runs on the grade's copy of the sources in ``build/fast_src`` (the head's RTL, the grade's design description and functional constraints), so that it aims at 6.65 ns. Each stage's session starts in ``flow/fast/run.tcl``, which reads release 1.3's settings, then release 2.0's and then release 2.1's, and takes a stage or check script from ``flow/fast`` or ``checks/fast`` where release 2.1 has one, else from release 2.0's folders, else release 1.3's. A script of release 2.1 runs the script that it adds to by name. Every file that a session reads is printed in its log with ``run.tcl reads``.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - stage
     - release 1.3 (``build``)
     - release 2.0 (``build/compact``)
     - release 2.1 (``build/fast``)
   * - settings
     - ``flow/settings.tcl``
     - and ``flow/compact/settings.tcl``
     - and ``flow/fast/settings.tcl``
   * - synthesis
     - ``tools/synth.tcl`` in ``build/release_1_3_src``
     - ``tools/synth.tcl`` on the head's sources
     - ``tools/synth.tcl`` in ``build/fast_src``
   * - floorplan
     - ``flow/floorplan.tcl``
     - ``flow/compact/floorplan.tcl``
     - ``flow/compact/floorplan.tcl``
   * - scan swap
     - ``flow/scan_swap.tcl``
     - ``flow/scan_swap.tcl``
     - ``flow/fast/scan_swap.tcl``, which runs ``flow/scan_swap.tcl`` and makes the read regions
   * - power grid
     - ``flow/pdn.tcl``
     - ``flow/pdn.tcl``
     - ``flow/pdn.tcl``
   * - global placement
     - ``flow/place_global.tcl``
     - ``flow/compact/place_global.tcl``
     - ``flow/fast/place_global.tcl``, which runs ``flow/compact/place_global.tcl`` and sets the read bits at their pins
   * - scan stitching, placement
     - ``flow/scan_stitch.tcl``, ``flow/place.tcl``
     - the same
     - the same
   * - spare groups
     - ``flow/spares.tcl``
     - ``flow/spares.tcl``
     - ``flow/fast/spares.tcl``, which runs ``flow/spares.tcl`` with the corridor groups
   * - clock trees
     - ``flow/cts.tcl``
     - ``flow/cts.tcl``
     - ``flow/fast/cts.tcl``, which runs ``flow/cts.tcl`` and raises the memories' clock pins
   * - global route
     - ``flow/route_global.tcl``
     - ``flow/route_global.tcl``
     - ``flow/fast/route_global.tcl``, which runs ``flow/route_global.tcl`` and updates once more on overflow
   * - detailed route, finish
     - ``flow/route.tcl``, ``flow/finish.tcl``
     - the same
     - the same
   * - floorplan check
     - ``flow/check_placed.tcl``
     - ``flow/compact/check_placed.tcl``
     - ``flow/fast/check_placed.tcl``, which runs release 2.0's and checks the read regions
   * - spare check
     - ``checks/spares.tcl``
     - ``checks/spares.tcl``
     - ``checks/fast/spares.tcl``, release 1.3's over every row

Release 1.4 is release 1.3's layout changed by ``flow/eco.tcl`` (``eco.mk``).

Where the time goes
~~~~~~~~~~~~~~~~~~~

A tap memory's read takes 5.26 to 5.55 ns from its clock to ``A_DOUT`` at the slow corner, and the delay memory's 5.13 to 5.26 ns. The output register ``rdata_q`` is a scan flop with a setup of about 0.32 ns there, so with the late derate and 0.226 ns of uncertainty a read into it needs 6.07 to 6.37 ns, which leaves 0.28 to 0.58 ns of the period for the wire and the clock. Release 2.0's routed layout, timed at 6.65 ns, missed by 0.07 ns on memory 5's reads (run 44): its memory was clocked 0.20 ns after its output registers, and the read data drove 0.07 pF of wire to registers standing far from the pins. The filter groups' product registers, after the tap select and the multiplier, were 0.09 ns from a miss there. Setup was met everywhere at the slow corner in every placed run of the grade, so no path showed logic depth as the cause, and the RTL was not changed.

Read regions and memory clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each memory's own cells, its output register, its read enable and its read clock gate, form a group held in a region along its pin edge, just outside the 10 um halo. The scan swap makes every flop anew under its name, so the regions are made after it. The placer keeps every other cell out of a region, so a region is only as deep as its cells need at a density of 0.5, three rows (11.34 um), and its ends stand back 24 um from the mouths of the corridor and the bands. Inside a region the placer orders the bits by their wires beyond, which left bits up to 360 um from their pins, so after global placement each bit is set in front of its own ``A_DOUT`` pin, in the strip's rows in turn. The floorplan check holds every cell of a unit in its region and every bit within 50 um of its pin. The worst bit is 48.0 um from its pin.

The clock tree builder gives a memory the leaf of its output registers or, since those are gated, the nearest free ungated leaf. There a memory was clocked about 0.13 ns after the registers that drive its inputs at the fast corner, which took its inputs' hold to 0.05 ns against a hold time of 0.36 ns, and the read lost the same at the slow corner. Each memory's clock pin is therefore moved one buffer up, onto the net that drives its leaf's buffer, and timing is repaired again. That gives back the read's margin and the inputs' hold, and costs the memory's input paths one buffer delay, from about 1.2 ns of slack.

Routing
~~~~~~~

About 250 nets leave the corridor between memories 0 and 1 southward through one row of global-route cells at the memories' lower edge, where a TopMetal1 strap's via stacks and the memory's edge take tracks. That is 35 more than at release 2.0: the register port's read data, memory 0's read data to its interpolator slice and more buffers. With Metal2 at 0.4 of its tracks held back, that row was one to three tracks short, at 0.3 up to five after repair, so Metal2 keeps 0.2. Detailed routing takes seconds on this design, so Metal2's reserve for routing speed is not needed. The incremental update of global routes after repair runs three rounds, so where it leaves overflow, release 2.1's global route stage updates once more before the rule of release 1.3 (no overflow, setup within 5% of the period) lets detailed routing start.

Spare cells and monitor stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare rule is checked over every standard-cell row, the corridor's rows inside the memory rows included. Release 2.0's grid left those rows up to 307 um from a group, so release 2.1 adds a group of the array's mix in the middle of each corridor end, beside the placed cell nearest that point, 66 groups and 1,056 cells in all. The monitor stages stay in release 1.x's fences. Their ports' setup slack at the slow corner on the routed layout is 1.36 ns (``mon_in``) and 1.77 ns (``mon_out``), with the 3.4 ns budgets outside, so no stage was moved (run 44).

Release 3.0
-----------

Release 3.0 is a derivative of the block for cavities whose inverse impulse response lasts longer than 24 slices. ``TAPS`` is 32, the top of the range that the specification allows, so the filter has eight groups and eight tap memories and spans 32 slices (962 ns at 7.518 ns, against 722 ns at 24 taps). Throughput, ports, registers, both fixed latencies and the clocks are the specification's and release 1.4's. The derivative stands in release 1.4's die (1,920.96 x 1,220.94 um) with release 1.4's pins and pin order, so that a chip that has placed release 1.4 takes it in the same footprint. ``rtl/`` stays release 2.0's, and releases 2.1, 2.0 and 1.4 still build from the head with their checksums.

Sources and cases
~~~~~~~~~~~~~~~~~

The derivative's RTL is a copy of ``rtl/`` that make writes into ``build/taps32_src``, with the default of ``TAPS`` in ``blff`` set to 32, because the locked testbench instantiates ``blff`` without a parameter. Patches in ``flow/taps32/rtl`` are applied to the copy after that edit; there are none, since no path needed one. The design description ``design_taps32.json`` lists the copy and runs the locked testbench on the derivative's cases at 7.518 ns.

Memory g holds taps 4g to 4g + 3 of both channels for the 128 ramp points, as at 24 taps, so the tap table's address map and the interpolator's read schedule are unchanged, and the shadow set is complete at the same edge after the marker because the eight memories are read side by side. ``TAP_COUNT`` reads 32, the swap loads 192 active tap bits a cycle over four cycles, and ``fir_sum`` adds eight partial sums per channel. A table must let the response die out within 31 slices.

The locked case generator takes most of its tap figures from the model's ``TAPS``, but not all. ``tests/taps32_cases.py`` runs it on the model with ``TAPS`` set to 32 and restates seven constants by pattern, each found exactly once, with the reason in the script. Run at 24 taps it restates nothing and writes ``tests/cases`` byte for byte, which CI checks together with a fault of each kind.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - constant
     - 24 taps
     - 32 taps
     - reason
   * - markers of the rewrite without the hold (``registers``)
     - 6
     - 8
     - two 64-cycle writes fit each 200-cycle marker period; with 16 writes the 13th meets a marker, and the model stops on an ambiguous outcome
   * - markers of the rewrite with the hold (``registers``)
     - 9
     - 11
     - the same, plus the write that sets the hold and a marker after the one that clears it; with 10 the generator stops with no marker left
   * - length of ``registers``
     - 8,200
     - 9,000
     - 200 cycles for each of the four markers added; the timeline is too short otherwise
   * - beam zeroed ahead of the pulse trains (``turns``)
     - 200
     - 236
     - the longer filter reaches further back into the turn before the pulse; the generator stops with the pulse centred late
   * - spacing of the releases around a strobe (``restarts``)
     - 2
     - 3
     - a release changes the output over one filter span (131 cycles at 32 taps), so releases two multiframes apart overlap, where both late outcomes together change a cycle that neither changes alone
   * - length of ``restarts``
     - 11,000
     - 12,000
     - the wider spacing moves the run's last multiframe to cycle 11,776; the timeline is too short otherwise
   * - expected value of the probe of taps 24 and 31 (``registers``)
     - 0
     - 0x555
     - both taps exist at 32 taps and read back the written word

The generator does not stop on the overlap of two lane releases. The first case set, without the release spacing, failed the ``restarts`` run at cycle 8,924 with the RTL equal to the model, so that constant was added (run 48).

Size
~~~~

The first synthesis of the derivative counts 34,040 cells, 6,333 flops and 575,591 um2 of standard cells, against the estimate of about 34,500 cells and 6,500 flops. Synthesis is flat and keeps a unit's name on its registers only, so ``make taps32-unit-counts`` counts each other cell to the unit whose registers it feeds (``flow/unit_counts.py``). The filter groups, interpolator and filter sum grow by a third, and the rest is unchanged. After scan, repair, the clock trees and 62 spare groups the rows hold 765,287 um2 of cells in sign-off, against the estimate of about 780,000 um2 (release 1.4: 624,901 um2), and the cells and memories take 62.5% of the core.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - unit
     - cells, 24 taps
     - flops, 24 taps
     - um2, 24 taps
     - cells, 32 taps
     - flops, 32 taps
     - um2, 32 taps
   * - ``fir_group`` (all groups)
     - 15,976
     - 2,256
     - 240,597
     - 21,231
     - 3,008
     - 321,343
   * - ``tap_interp``
     - 4,234
     - 1,012
     - 80,182
     - 5,598
     - 1,328
     - 105,570
   * - ``fir_sum``
     - 1,982
     - 412
     - 35,915
     - 2,668
     - 474
     - 45,102
   * - ``turn_corr``
     - 1,853
     - 518
     - 37,824
     - 1,852
     - 518
     - 37,887
   * - lanes, deskew and slice sum
     - 1,547
     - 570
     - 37,965
     - 1,547
     - 570
     - 38,001
   * - register core and port
     - 739
     - 173
     - 13,559
     - 740
     - 173
     - 13,477
   * - ``mon_pipe``
     - 256
     - 256
     - 12,541
     - 256
     - 256
     - 12,541
   * - top, clocks and resets
     - 144
     - 6
     - 1,618
     - 148
     - 6
     - 1,670
   * - total
     - 26,731
     - 5,203
     - 460,200
     - 34,040
     - 6,333
     - 575,591

The 24-tap column is release 2.0's synthesis, whose RTL and clock are the derivative's but for ``TAPS``.

Floorplan
~~~~~~~~~

Release 1.4's die, core, rows, pin positions, pin order, monitor fences, power grid and feed points stay. The die takes the place of the starting utilization of 46%: the nine memories take 616,288 um2, 27.9% of the core, and the cells with their scan flops and the memories start at 58.08% of the core, which the floorplan reports. Memories 0, 1 and 2 keep the north row from west to east and 5, 6 and 7 the south row from east to west, all pins facing the array, and the delay memory keeps its place at the east edge, 1,484.16 um and 551.08 um. The interpolator clocks the blend of memories 0 to ``GROUPS`` / 2 - 1 from a window flop of the north half and the rest from one of the south half, so memory 3 stands in the north half and memory 4 in the south half, between the rows. The slice delay line then runs 0, 1, 2, 3, 4, 5, 6, 7, with hops from the north-east corner to memory 3 and from memory 4 to the south-east corner.

The rows' halos leave 918.02 um of core height between them. Memory 2's west edge is the east side of the corridor (x = 1,304.32 um), so a tap memory east of the corridor would cover the corridor's line, and flush with the east edge it would stand behind 32 of the 78 east pins. Memories 3 and 4 therefore stand west of the corridor's line with their halo (x at most 616.64 um), and east of a 100 um strip along the west edge where the lane receivers stand beside their pins (x at least 130.16 um).

Two arrangements were sized against the outline, each at two places along the core, and all four were taken through placement and global routing with release 1.3's stages (run 49).

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - item
     - A, back to back in the middle (chosen, x = 320.16 um)
     - B, each facing its row across a band
   * - memories 3 and 4
     - 3 at y = 615.47 um in MX, pins facing north; 4 at y = 486.69 um in R0, pins facing south; 10 um apart, about the middle of the array
     - 3 at y = 760.70 um in MX, pins facing north; 4 at y = 341.46 um in R0, pins facing south; 200 um from their row's pin edge
   * - pin edges facing cells
     - each across 325.2 um of rows to its row's halo, as wide as release 1.4's bands
     - each across a 180 um channel that also holds its row's pins and groups; the middle band between them is 280.5 um
   * - region cut from the rows
     - 616.5 x 267.6 um with halos, in the middle; 290 um of rows west of it and 547.5 um east of it to the delay memory
     - two blocks of 616.5 x 138.8 um, one in each half
   * - delay line hops 2 to 3 and 4 to 5 (pin edge centre to pin edge centre)
     - 1,329 um each; 1,033 um at x = 616.64 um
     - 1,184 um each; 888 um at x = 616.64 um
   * - ``fir_sum`` and the eight partial sums
     - east of the pair, 155 to 842 um from the groups (placed)
     - 276 to 1,096 um from the groups (placed, x = 320.16 um)
   * - Gray buses, lanes to deskew (placed)
     - 100 to 281 um
     - 113 to 286 um
   * - east pins to ``turn_corr``
     - the delay memory and ``turn_corr`` at the east edge, as in release 1.4, for every arrangement
     - the same
   * - global route, overflow and setup slack (slow)
     - 0 tracks, +0.629 ns; at x = 616.64 um 8 tracks at the east edge beside the delay memory, +0.676 ns
     - 5 tracks at the memories' corners, +0.551 ns; at x = 616.64 um 15 tracks at memory 3's corner by the corridor's mouth, +0.614 ns

A at x = 320.16 um was taken: it alone routed without overflow, and its pin edges face the widest channels. At x = 616.64 um the pair stands below memory 1, and the filter groups of the south-east memories crowd the east edge beside the delay memory, where the DAC pins enter. In B each channel between a row and a middle memory holds two pin edges, and the overflow stood at their corners, as it did in release 2.0's turned-down arrangement with facing memories. The longer hops of A cost little, because the slice passes a register in every group and so crosses one hop a cycle.

The placer puts each filter group where its wires are shortest, not beside its memory, as in releases 1.3 and 2.0 (review row F1). The floorplan check (``flow/taps32/check_placed.tcl``) holds release 1.4's die and core, the nine memories with their rows, orientations and halves, the halos, the pins by side and span, the grid layers and the eight scan chains, and fails on the design with memories 3 and 4 changed places in their two half items alone (``make taps32-check-placed-fault``).

Flow
~~~~

The derivative's stages run in ``build/taps32`` from ``taps32.mk``, whose rules name each stage's script. Each session starts in ``flow/taps32/run.tcl``, which reads release 1.3's settings and then ``flow/taps32/settings.tcl`` wherever a script reads ``flow/settings.tcl``, and prints every file that it reads with ``run.tcl reads``. It redirects no other script. A stage script of release 2.1 that adds to release 1.3's script of its name reads it with ``source_released``, which in these sessions is release 1.3's script as released. Release 1.3's files stay as released, so releases 1.3 and 1.4 still build in ``build`` with their checksums.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - stage
     - release 3.0 (``build/taps32``)
   * - settings
     - ``flow/settings.tcl`` and ``flow/taps32/settings.tcl``
   * - synthesis
     - ``tools/synth.tcl`` in ``build/taps32_src``
   * - floorplan
     - ``flow/taps32/floorplan.tcl``
   * - scan swap, power grid, global placement, scan stitching
     - ``flow/scan_swap.tcl``, ``flow/pdn.tcl``, ``flow/place_global.tcl``, ``flow/scan_stitch.tcl``
   * - placement
     - ``flow/taps32/place.tcl``, which runs ``flow/place.tcl`` and buffers a port at its pin where its net reaches a cell over 400 um away
   * - spare groups
     - ``flow/taps32/spares.tcl``, which runs ``flow/spares.tcl`` with a group in each corridor end (``flow/taps32/corridor_ends.tcl``)
   * - clock trees
     - ``flow/cts.tcl``
   * - global route
     - ``flow/fast/route_global.tcl``, which runs ``flow/route_global.tcl`` and updates once more on overflow
   * - detailed route, finish
     - ``flow/route.tcl``, ``flow/finish.tcl``
   * - floorplan check
     - ``flow/taps32/check_placed.tcl``
   * - outline and spare checks
     - ``checks/taps32/outline.tcl``, release 2.0's at release 1.4's die, and ``checks/taps32/spares.tcl``, release 1.3's over every row

Memory reads and clocks
~~~~~~~~~~~~~~~~~~~~~~~

At 7.518 ns a tap memory's read into its output register had +0.71 ns of setup slack at the slow corner in the first placed run and +0.73 ns on the routed layout (the flow's extraction), so the read regions of release 2.1 were not needed. The memories' clock pins stay on the leaves that release 1.3's tree builder gives them, their output registers' or the nearest free ungated leaf. The paths into the memories' inputs keep +0.078 ns of hold at the fast corner on the routed layout by the flow's extraction, near the 0.1 ns that repair aims at, and +0.070 ns in sign-off, and their setup has 1.27 ns to spare.

Port buffers
~~~~~~~~~~~~

Electrical repair in the placement stage takes out the buffer that ``buffer_ports`` put at a port whose net has many loads, and buffers the loads where they stand. That left ``tm_ramp[7]``, which reaches the interpolator's ramp registers of every memory slice, with 885.6 um of wire from its pin on the east edge to its first buffer. The timing model gives a port's wire as a lumped pin capacitance, and on that pin its setup and hold came out 11 to 15 ps off flat timing, over the 10 ps that ``make views`` allows. The derivative's placement stage therefore puts a buffer just inside the core in front of every port whose net reaches a cell more than 400 um from its pin, and holds it. Only ``tm_ramp[7]`` gets one; the register port's pins stand over the north row, about 160 um from the nearest rows.

Spare cells
~~~~~~~~~~~

Release 1.3's grid of 10 by 5 over the array puts a group on each side of memories 3 and 4 where a point falls on them, and the lanes and register port keep their strips. Each corridor end inside a memory row gets a group of the array's mix, so that every site of every row lies within 200 um of a group, release 2.1's rule. In the middle of the south corridor end the group left two tracks of overflow where the ``mon_out`` bus fans in to its pins, so each corridor group stands a quarter of the end's depth from its inner end. The layout holds 62 groups and 992 cells.

Closure
~~~~~~~

The layout of run 50 met every target in its first routed form but for the timing model of one pin, which the port buffer above fixed. Setup has +0.661 ns at the slow corner, on memory 1's read into its output register, and hold +0.070 ns at the fast corner, on the register core's write data into memory 3. The filter sum, which now adds eight partial sums, keeps +0.59 ns at its first level, so no path showed logic depth at 32 taps as its cause, and the copy of the RTL has no patch. The workload takes 36.908 mW against the goal of 40.0 mW, 4.3 mW more than release 1.4, of which the eight filter groups take 14.94 mW. Run 50 gives the figures against release 1.4's by corner, mode, class and unit.

Release 3.1
-----------

Release 3.1 is release 3.0 ready for a chip's tape-out. Its database, netlist, LEF, timing models, pins and pin order are release 3.0's (DEF MD5 eb181f31). The GDS gains the kit's fill on Activ, GatPoly, Metal1 to Metal5 and TopMetal1, and sign-off adds the kit's fill and density rules and the supply grid's current densities. TopMetal2 belongs to the chip, so the block draws nothing on it.

Fill
~~~~

The fill is a stage of its own on the streamed GDS (``make taps32-fill``, ``fill.mk``) and never enters the database, so a later change in metal is routed on the database and filled again. The kit's three fill steps fill only the inside of a seal ring on 39/0, which a block has none of. They run on a scratch copy that carries a temporary ring 5 um inside the die, more than half of the largest fill space rule (GatPoly fill to GatPoly fill, 10 um), so that fill of the chip beside the block keeps its space. The copy also carries no-fill shapes over every memory on Metal1 to Metal4, which its LEF view obstructs, and over every cell on Activ and GatPoly. The Activ and GatPoly step, the metal step and the TopMetal step run side by side, each with the other two switched off. Only their fill shapes are merged into the block's top cell, every TopMetal2 fill shape is dropped, and the ring and the no-fill shapes stay in the scratch copy.

The kit's metal step places squares of 3.5 um on a 5 um raster and then of 1 um on a 2.5 um raster, which fits few of them between the evenly spread wires of the standard-cell area. Outside the memories, 40 to 58% of the area had room for a 1 um square at 0.42 um from every wire, and the step filled 2 to 6%. With the kit's fill alone Metal2 to Metal5 reached 21.6 to 24.7% of the die against the minimum of 35%, and 14.0 to 18.4% in the emptiest 800 um window against 25% (run 53). A second step of the project's own therefore fills the room left on Metal2 to Metal5. The room is cut into tiles of 4.58 um at a 5 um pitch, so that no piece is wider than 5 um, parts narrower than 1 um are taken out, and a piece that still breaks the fill width or space rule is left out, as a width and space check of the step's own finds it. These are the kit's fill rules (MnFil.a1, MnFil.a2, MnFil.b), which the density run checks with the extra rules. The space to wires sets the added density and the coupling, and is 0.5, 0.8, 1.2 and 1.4 um on Metal2 to Metal5.

Density by layer, over the die and in the emptiest and fullest 800 um window at a 50 um step (``flow/fill/density.py``, run 53):

.. list-table::
   :header-rows: 1
   :widths: 14 18 20 20 28

   * - layer
     - kit's limits, die / window (%)
     - unfilled (%)
     - kit's fill (%)
     - release 3.1 (%)
   * - Activ
     - 35 to 55 / 25 to 65
     - 36.46, 36.04 to 41.08
     - 38.87, 38.29 to 41.28
     - 38.87, 38.29 to 41.28
   * - GatPoly
     - at least 15 / none
     - 22.48, 21.12 to 25.64
     - 23.94, 22.26 to 25.82
     - 23.94, 22.26 to 25.82
   * - Metal1
     - 35 to 60 / 25 to 75
     - 37.53, 37.23 to 41.50
     - 40.28, 39.83 to 41.83
     - 40.28, 39.83 to 41.83
   * - Metal2
     - 35 to 60 / 25 to 75
     - 14.81, 9.43 to 18.76
     - 21.58, 13.99 to 23.47
     - 37.72, 36.29 to 38.31
   * - Metal3
     - 35 to 60 / 25 to 75
     - 17.06, 10.89 to 22.14
     - 22.03, 14.40 to 25.16
     - 37.66, 32.79 to 39.21
   * - Metal4
     - 35 to 60 / 25 to 75
     - 17.15, 10.38 to 22.19
     - 24.69, 15.30 to 27.19
     - 39.77, 30.11 to 41.85
   * - Metal5
     - 35 to 60 / 25 to 75
     - 13.95, 12.26 to 17.36
     - 22.61, 18.36 to 23.66
     - 40.47, 29.27 to 43.57
   * - TopMetal1
     - 25 to 70 / none
     - 5.52, 5.61 to 6.05
     - 31.99, 31.71 to 33.41
     - 31.99, 31.71 to 33.41
   * - TopMetal2
     - 25 to 70 / none
     - 0, the chip's
     - 0, the chip's
     - 0, the chip's

Each cell gives the die's density and the least and greatest over the windows. The kit's density deck, run by sign-off, places its windows at a 400 um step, and on the unfilled GDS it gave the same figures at those places.

Fill and timing
~~~~~~~~~~~~~~~

Sign-off extracts the database, which holds no fill. The fill's coupling is therefore measured with the flow's extraction on a copy of the routed database into which the delivered GDS's metal fill is inserted as fill shapes (``make taps32-fill-timing``). A probe first shows that the extraction reads fill: a 20 x 1 um box at 0.42 um beside a Metal3 wire of ``u_tap_interp.g_memory[5].u_tap_mem.rdata_q[13]`` raises the net from 68.095 to 68.389 fF, and the same box 3 um away leaves it at 68.095 fF. Each class of path may lose at most a fifth of its slack to the fill, setup at the slow corner and hold at the fast one. The largest share is taken by the paths into the memories' inputs, 0.203 of the 0.253 ns allowed, where single-drive gates with slews of 1.0 to 1.2 ns drive about 90 fF of wire each on the way to the delay memory's address, and the fill adds about a tenth to that capacitance. The filter sum loses 0.054 of its 0.118 ns. No hold slack falls below +0.095 ns (run 54).

Electromigration
~~~~~~~~~~~~~~~~

Sign-off writes each supply segment's current for its power corner and does not judge it. The currents are taken at the fast corner (1.32 V, -40 C), where the cells draw the most, in a configuration of their own (``signoff/blff_em.toml``, run with ``--only ir``) without the power goal, which holds at the typical corner and is judged by the release run. ``checks/em/em_check.py`` holds every segment and via of both supply nets to the technology LEF's DC average current density: per um of width on the metals (Metal1 1 mA, Metal2 to Metal5 2 mA, TopMetal1 15 mA) and per cut on the vias (Via1 to Via4 0.4 mA, TopVia1 1.4 mA, TopVia2 10 mA). The solver's mesh runs through the cells' Metal1 supply pins as well as the rails, so each element is held to the shape that carries it. Signal nets carry current both ways, for which the LEF gives no limit. The clock screen holds each clock driver's whole RMS current, C V (8 f / 3 t)^0.5 from its load C, swing V and output slew t, to the narrowest wire and the single cut of its net against the same DC limit, which is conservative, and reports it as an estimate.

Flow and targets
~~~~~~~~~~~~~~~~

At release 3.1 (commit 44c9f4c), ``make release`` builds release 3.0's layout, the fill, the release run on ``blff-taps32`` with the filled GDS, the density run on ``blff-taps32-density`` with the kit's extra and density rules, the fast-corner run with the electromigration check and the clock screen, the fill check, the density report, the timing with the fill, the own checks, the power breakdown and the views with the filled GDS, and checks release 3.0's DEF checksum. The density run ends in SIGNOFF OPEN, accepted only with TopMetal2's minimum density (TM2.c) as its one open item. ``make release-3.0`` at that commit rebuilds release 3.0 with its unfilled GDS.

Release 3.2
-----------

Release 3.2 is the 32-tap derivative laid out again from RTL that mends five faults of releases 1.4 to 3.1, with release 3.1's fill. Die, pins, pin order, supply grid and feed points are release 1.4's, as in release 3.0, and so are the places of the tap memories. The delay memory stands 10 um further west. The 24-tap releases keep their layouts and their faults, and are built at commit 44c9f4c.

RTL changes
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - fault
     - failing case
     - change
   * - lanes align before the first strobe
     - After a core reset the multiframe count ran from the reset, so lanes joined at slots of the block's own count before any ``tm_frame``, and flagged misalignment at the first strobe.
     - ``lane_deskew`` holds and releases no lane until it has sampled a strobe (``frame_known_q``). ``LANE_LATENCY`` stays 0 until then.
   * - a lane entry read at its rewrite
     - At ``RELEASE`` 20, the earliest lane's reader is eight entries behind its writer, so the core read an entry at the very edge at which ``rx_clk`` rewrote it, with the rewrite launched on a tree about 0.9 ns earlier than the read.
     - Each lane's next head entry is copied one core cycle before it is used (``head_marker_q``, ``head_q``). The copy is at least one core cycle, less the trees' insertion difference, from the write that made the entry readable and from its rewrite.
   * - a marker seen at F + 6 is discarded
     - With the core tree later than the lane trees and a short pointer crossing, a marker launched at F is seen at F + 6, before a 13-cycle hold window opened at ``RELEASE`` 20, and the lane never joined.
     - The hold window opens 14 cycles before the slot. The marker's entry is rewritten 16 cycles after its write, so holding it a cycle longer fills nothing.
   * - the turn after a ``RELEASE`` write
     - The turn start and swap fired at an offset taken from the slice phase five to six edges late, so after a grid move they fell between FIR input edges: the new turn never started (its words were not written, and ``TURN_OVERRUN`` was set), the swap loaded the taps in mid-slice, and the set was re-timed by the old offset.
     - The turn start and swap fire with ``slice_load`` at the FIR input edge that holds the boundary on the grid in force, which ``lane_deskew`` gives four edges ahead (``grid_phase``). The re-timing moves to the swap, so it takes the offset of that edge for a write at any time.
   * - a core reset changes a memory's inputs
     - The flops that drive the memories' pins took the asynchronously asserted core reset, so a reset a few hundred picoseconds before an edge changed enable, address, data and mask inside the macro's setup window, and could write a mixed word into a tap table.
     - ``core_reset_sync`` gives a second core reset, ``memory_reset_n``, from a flop, asserted at the second or third edge after ``core_rst_n`` falls and released at the same edge as the core reset. The register core, the interpolator with its memories, the filter sum and the correction unit take it, the correction unit's output stage excepted.

Re-timing at the swap
~~~~~~~~~~~~~~~~~~~~~

The interpolator blends the set and writes it into the filter groups' shadow registers, tap 0 first, in one pass a marker. At the swap each group re-times its taps as it loads them into the active registers. Tap j is read by the multiplier only in cycle j of a slice, so tap j of both channels is re-timed and loaded at edge e + j, by one re-timer a channel in each group. The shadow register shifts once a cycle through the swap, which brings tap j to a fixed element in cycle j with tap j - 1 beside it. Tap 0 takes tap 3 of the group before, and group 0 takes zero. Slice k_B - 1 is filtered with the old taps in all four cycles, and slice k_B with the new ones.

The offset is held in ``swap_offset_q``, loaded at the edge before every FIR input edge up to the boundary, and from edge e - 1 no ``RELEASE`` write can move edge e. At 32 taps this adds 1,094 cells and 9,844 um2 after synthesis against the re-timing in the interpolator, and 83 fewer flops. The re-timing in the interpolator with a second pass after a late grid move could not finish the pass in the last 19 edges before the swap.

Memory side of the core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``memory_reset_n`` is asserted by ``memory_stage2_q``, a flop without asynchronous clear, and released by the synchronizer's second stage, so it changes only just after a ``core_clk`` edge and its arrival at every clear pin is timed as a recovery and removal check. A fall of ``core_rst_n`` within three edges after a release reaches it at once through the second stage, while no access or marker can yet have been taken and every memory input holds its reset value. The flops on the memory side run on for two or three edges after the assertion, while the rest of the core is already in reset. An access that the register core completes in those edges keeps its acknowledge through the reset, and one that it has taken but not completed is carried out again after the reset (section Release 3.3). The core side is released only after the memory side has taken the reset, so a pulse shorter than a cycle reaches both, and for pulses of three cycles or more the release edge R is unchanged. The DAC registers keep the asynchronous reset, so ``dac0_out`` and ``dac1_out`` are zero from the assertion on.

Size
~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - after synthesis
     - release 3.2
     - release 3.0
   * - standard cells
     - 35,242
     - 34,040
   * - flops
     - 6,286
     - 6,333
   * - clock gates
     - 105
     - 81
   * - standard-cell area (um2)
     - 586,542
     - 575,591
   * - utilization at the floorplan
     - 58.55%
     - 58.08%

Layout
~~~~~~

The drive and DAC pins stand in one column at the east edge from 322 to 1,063 um, and the delay memory stands across it from 551 to 670 um, so every wire from one end of the column to the other passes the memory between it and the die's edge. Flush with the core's edge, the memory left 20 um for them. Release 3.0 routed that gap with no overflow, but with the new RTL global routing overflowed there by 2 to 18 tracks at every small change, so the gap was at its capacity. Release 3.2 changes the floorplan and the flow there:

- the delay memory stands its halo (10 um) back from the core's east edge, which cuts every row beside it and leaves a routing channel of 30 um (``flow/taps32/floorplan.tcl``, checked by the floorplan check's item ``delay.place``);
- the registers of ``drive0_in``, ``drive1_in`` and ``dac1_out`` are set in front of their pins after global placement (``flow/taps32/place_global.tcl``), since the placer had put channel 1's drive registers beside the pins of ``dac0_out`` and channel 0's DAC registers beside those of ``drive1_in``. The pins of ``dac0_out`` face the memory, so their registers are left to the placer;
- global routing takes release 2.1's layer adjustments, with Metal2 at 0.2 in place of 0.4, because Metal2 overflowed in the gap while Metal4 had room;
- the spare flops take the reset, among those behind the core's synchronizer, that most registers take, since the memory side's reset now reaches more registers than the core reset.
- a clock gate farther than 150 um from the buffer of its scan enable leaf takes the nearest leaf, because placement copies a gate for each cluster of its registers on the original's leaf, which left one leaf reaching six gates across the die over the slew limit.

The flow's further stages are release 3.0's.

Flow and targets
~~~~~~~~~~~~~~~~

At commit 539c8b3, ``make release`` builds release 3.2's layout, the fill, the release run on ``blff-taps32`` with the filled GDS, the density run, the fast-corner supply check, the fill check and report, the timing with the fill, the own checks, the power breakdown and the views, and checks the DEF checksum of ``eco/release_3_2.md5``. The targets of release 3.2 are release 3.1's.

Release 3.3
-----------

Release 3.3 is release 3.2 with two RTL mends, laid out again by release 3.2's flow with a larger hold margin. Die, pins, pin order, supply grid, feed points, memory places and fill are release 3.2's.

RTL changes
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - fault
     - failing case
     - change
   * - a turn with a short slice counted one slice short
     - ``turn_corr`` took a turn's length as the span between the FIR input edges of its two boundary slices divided by four. After a ``RELEASE`` write that left a slice of one to three edges in the turn, ``TURN_LENGTH``, the read pass and ``STATUS`` bit 4 were one slice short, and a turn of 257 slices read as valid.
     - ``turn_corr`` counts the slices of the open turn at ``slice_load`` (``slice_count_q``). At the marker the length is the count so far plus the FIR input edges still to come on the grid in force, and at the turn start it is the count itself, which also replaces the length of a read pass that has already started.
   * - a register read mixed by a core reset
     - A read completed in the edges before the memory side took the reset lost its acknowledge two cycles later. After a short reset the core took the port's request again and reloaded its read data at about the ``cfg_clk`` edge at which the port copied them.
     - The request synchronizer and the acknowledge of ``reg_core`` take no core reset. The acknowledge stays high, and no access is taken, until the request falls, so the read data stay still from the acknowledge to the port's copy.

The count has nine bits and rests at 511 from the reset, so the turn before the first boundary is longer than 256 slices. The length at the marker is formed in the cycle after the accept, which ends with edge M + 2, from the FIR input edges at or after that edge and before e = M + lead - p, (lead - p - 2) / 4 of them. A read pass starts at most 52 edges before the boundary and advances one word every four edges from word 2, so at the turn start it has reached word 16 at most, short of word L of the shortest supported turn of 20 slices, and the count always comes in time. The request synchronizer's flops and the acknowledge are known three ``core_clk`` edges after power-up once ``cfg_rst_n`` holds the request low, which the shortest core reset covers.

Size
~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - after synthesis (``make taps32-unit-counts``)
     - release 3.3
     - release 3.2
   * - standard cells
     - 35,473
     - 35,242
   * - flops
     - 6,270
     - 6,286
   * - standard-cell area (um2)
     - 593,079
     - 586,542
   * - utilization at the floorplan
     - 58.83%
     - 58.55%

Layout
~~~~~~

The flow is release 3.2's with a hold margin of 0.13 ns in place of 0.1 ns in repair after the clock tree and at global route. With the mended RTL and a margin of 0.1 ns the fill took 26 ps of the monitor stages' 130 ps of hold, over the fifth that the project's fill-timing rule allows, as it had taken 22 ps of the filter groups' 101 ps at release 3.2. At 0.13 ns the repair adds 862 hold buffers against 598, and every class of path keeps its loss within a fifth of its slack (run 61).

Setup repair in placement rebuffers the scan enable tree with inverter pairs, so the buffer of a leaf can stand behind one inverter of a pair and carry the enable inverted. The step that hangs a far clock gate on its nearest leaf now takes only leaves that reach ``scan_en`` through an even count of inverters. With the larger hold margin it had put the blend gate of tap memory 2 on an inverted leaf, which opened the gate in every functional cycle, and sign-off's equivalence checks failed the 42 registers behind it. The derivative's own checks include the scan enable check (``checks/scan_enable.py``), which traces every ``SCE`` pin of the final netlist to the port.

At the head, ``make release`` builds release 3.3 and checks the DEF checksum of ``eco/release_3_3.md5``. Its parts are release 3.2's.
