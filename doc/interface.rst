Interface
=========

The block takes one beam-current sample per core cycle from four deserializer lanes, sums four samples into a 30 ns slice (26.6 ns in the 150 MHz grade), filters the slices with the inverse cavity impulse response of two cavity channels, and subtracts each channel's filtered result of one turn earlier from that channel's drive. This document states what is seen at the ports and through the register port. Every rule that the testbench and the reference model check is given here.

Cycles are counted in core clock edges. An event "at edge E" is sampled or takes effect at the rising ``core_clk`` edge E. The parameter ``TAPS`` is the number of taps per channel, 24 in releases 1.x and 2.x and 32 in release 3.0, and ``GROUPS`` is ``TAPS / 4``, the number of filter groups and tap memories. ``TAP_COUNT`` reads ``TAPS``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - port
     - dir
     - clock
     - function
   * - ``rx_clk0`` .. ``rx_clk3``
     - in
     -
     - recovered lane clocks, 66.5 MHz (75.2 MHz in the 150 MHz grade), frequency-locked to ``core_clk / 2`` with unknown phase
   * - ``rx_rst0_n`` .. ``rx_rst3_n``
     - in
     - async
     - lane reset (link restart), active low
   * - ``rx_data0[7:0]`` .. ``rx_data3[7:0]``
     - in
     - ``rx_clkN``
     - decoded octet of lane N
   * - ``rx_ctrl0`` .. ``rx_ctrl3``
     - in
     - ``rx_clkN``
     - high when the octet is a control character
   * - ``drive0_in[15:0]``, ``drive1_in[15:0]``
     - in
     - ``core_clk``
     - drive sample of channel 0 and 1, two's complement
   * - ``dac0_out[15:0]``, ``dac1_out[15:0]``
     - out
     - ``core_clk``
     - corrected drive to the DAC interface, two's complement
   * - ``tm_frame``
     - in
     - ``core_clk``
     - frame strobe, one cycle high at the start of each multiframe
   * - ``tm_rev``
     - in
     - ``core_clk``
     - revolution marker, one cycle high about 500 ns before the turn boundary
   * - ``tm_ramp[11:0]``
     - in
     - ``core_clk``
     - ramp point (bits 11 to 5) and blend fraction (bits 4 to 0), sampled with ``tm_rev``
   * - ``cfg_clk``
     - in
     -
     - register port clock, 25 MHz, asynchronous
   * - ``cfg_rst_n``
     - in
     - async
     - register port reset, active low
   * - ``reg_req``, ``reg_we``
     - in
     - ``cfg_clk``
     - access request and write select
   * - ``reg_addr[15:0]``, ``reg_wdata[15:0]``
     - in
     - ``cfg_clk``
     - address and write data
   * - ``reg_ack``
     - out
     - ``cfg_clk``
     - access acknowledge
   * - ``reg_rdata[15:0]``
     - out
     - ``cfg_clk``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``core_clk``
     - in
     -
     - core clock, 133 MHz (7.518 ns), or 150.4 MHz (6.65 ns) in the grade of release 2.1
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``mon_in[127:0]``
     - in
     - ``core_clk``
     - phase detector monitor bus
   * - ``mon_out[127:0]``
     - out
     - ``core_clk``
     - monitor bus to the waveform recorder
   * - ``test_clk``
     - in
     -
     - scan shift clock, 25 MHz, can be stopped in functional operation
   * - ``test_mode``
     - in
     - static
     - selects ``test_clk`` on every clock input and holds every reset synchronizer inactive
   * - ``scan_en``
     - in
     - ``test_clk``
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in[7:0]``
     - in
     - ``test_clk``
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - ``test_clk``
     - scan chain outputs, low in the RTL until the chains are stitched

In functional operation ``test_mode`` and ``scan_en`` are low.

Lanes
-----

Each lane carries one octet per ``rx_clk`` period. A frame is one octet on each of the four lanes and carries two samples. Lanes 0 and 1 carry the even sample (high and low octet), and lanes 2 and 3 the odd one. A sample is the 16-bit word {high octet, low octet} with its two least significant bits dropped, so it is a 14-bit two's complement number.

A multiframe is 32 frames (64 samples, 16 slices). The first octet of every multiframe on every lane is replaced by the transmitter with the multiframe marker, the control character K28.3 (``rx_ctrl`` high, ``rx_data`` 0x7C). The block restores the replaced octet as a copy of the same lane's previous octet (zero for the octet launched at the second ``rx_clkN`` edge after ``rx_rstN_n`` and ``core_rst_n`` are both high), so the first sample pair of each multiframe repeats the last pair of the multiframe before. An octet with ``rx_ctrl`` high and any other value is taken as a data octet of that value.

Octets are launched on the rising ``rx_clk`` edge and are valid at the pins from 1.0 ns to 7.5 ns after it. The timing block's frame strobe fixes the multiframe. Let F be the edge at which ``tm_frame`` is sampled high. The ``rx_clk`` edge that launches the marker frame of that multiframe lies at or after edge F and less than four core cycles after it (up to one ``rx_clk`` period of recovered-clock phase and up to one period of lane-to-lane skew). The strobe repeats every 64 core cycles. If a strobe is missing, the block keeps the multiframe count going. After a core reset there is no multiframe until the first strobe, which is sampled from edge R + 2 on, where R is the first ``core_clk`` edge after ``core_rst_n`` rises. No lane aligns before that strobe, and ``LANE_LATENCY`` stays 0 until then.

Release and lane latency
~~~~~~~~~~~~~~~~~~~~~~~~

Each lane writes its octets into an 8-entry elastic buffer. The core side of each lane discards octets until it holds a marker, and then keeps the marker at the head of the buffer until the release slot. The release slot of a multiframe is edge F + ``RELEASE``. At the release slot every lane that holds its marker is released together and becomes aligned. An aligned lane gives one octet every two core cycles from then on, starting with the marker's restored octet.

The first slice of the multiframe (samples 0 to 3) is registered at the FIR input at edge F + ``RELEASE`` + 8, and each further slice four edges later. The lane latency is counted from edge F, the earliest instant at which a marker can be valid at the lane inputs, to that edge, so it is ``RELEASE`` + 8 cycles. With the reset value of 13 it is 21 cycles. ``RELEASE`` must be at least 13 for markers launched anywhere in the window above, and at most 15, because a later slot keeps the earliest lane's marker in the buffer for longer than its writer, which sees the read pointer two to three entries late, can count as free. Values up to 20 keep the lane latency within 28 cycles and deliver correct samples, but set the overflow flag of early lanes. The latency is the same after every link restart, because a lane only ever joins at a release slot.

An aligned lane is checked at every read. If the octet read at a release slot is not a marker, if an octet read at any other slot is a marker, or if its buffer is empty at a read, the lane's misalignment flag is set and the lane returns to searching. A lane that is not aligned gives zero octets, and a sample that needs such a lane is zero. A restarted lane rejoins at the first release slot at which it holds a marker, while the other lanes keep running. A searching lane keeps a marker at the head of its buffer only from 14 cycles before its release slot up to the slot, and discards a marker that reaches the head earlier or later, because a marker kept longer would fill the buffer before the slot. A lane whose marker reaches the core side after the release slot therefore does not join in that multiframe. The overflow flag of a lane is set when its writer finds all eight entries occupied. The writer never stalls, so it then overwrites unread entries. The read side, finding more than eight entries between the pointers, skips to the write pointer, flags misalignment if the lane was aligned, and searches again.

Samples and slices
~~~~~~~~~~~~~~~~~~

Sample i of a multiframe (i from 0 to 63) comes from frame i / 2 (lanes 0 and 1 for even i, lanes 2 and 3 for odd i). It is formed at edge S + 1 + i, where S is the release slot of its multiframe, and is zero if a lane that carries it is not aligned at edge S + i. Slice j of a multiframe is the sum of samples 4j to 4j + 3, a 16-bit two's complement number (x). Slices are numbered continuously across multiframes (x[k]), and the slice grid is fixed by the frame strobe whether or not the lanes are aligned. Slices before the first one after a core reset are zero.

Filter
------

Each channel c (0 or 1) has TAPS active taps h_c[i], 12-bit two's complement. The filter result of slice k is

    y_c[k] = sat16(floor(sum over i of h_c[i] * x[k - i] / 2048))

where sat16 limits to -32768 and 32767 and floor rounds towards minus infinity. All taps are zero after a core reset.

A slice whose sum before sat16 lies outside that range sets bit 10 + c of ``FLAGS`` at edge e + 10, where e is the slice's FIR input edge (e + 9 at 16 taps). Only the finished sum of a slice counts. The filter adds a slice's products over four cycles, and a partial sum on the way that lies outside the range sets nothing.

Tap sets and the swap
---------------------

The tap table holds, for each channel and each of 128 ramp points r, TAPS taps a_c,r[i] (12-bit two's complement). That is 6,144 taps at 24 taps and 8,192 at 32. Let M be the edge at which ``tm_rev`` is sampled high, with r = ``tm_ramp[11:5]`` and the fraction f = ``tm_ramp[4:0]`` sampled at the same edge. The blended set is

    b_c[i] = floor((a_c,r[i] * (32 - f) + a_c,r1[i] * f) / 32),  with r1 = min(r + 1, 127)

The turn boundary is B = M + lead, where lead is the ``LEAD`` setting limited to the range 32 to 64. The slice that holds the boundary is the slice k_B whose FIR input edge e satisfies e <= B < e + 4, and the turn's offset is p = B - e (0 to 3). FIR input edges lie on the grid in force at them, so after a ``RELEASE`` write two of them can stand more or fewer than four edges apart. The boundary then belongs to the slice of the last FIR input edge e at or before it, with p = (B - e) modulo 4, and the filter results of a slice shorter than four edges are not defined. The blended set is re-timed by that offset:

    h_c[i] = floor((p * b_c[i] + (4 - p) * b_c[i - 1]) / 4),  with b_c[-1] = 0

The slice that holds the boundary starts p cycles before it, so the filter results of a turn would otherwise stand p cycles early against the boundary. The re-timing delays the set by 1 - p/4 slice, which puts the results of every turn exactly one slice after its boundary, whatever the offset. That slice is part of the block's own latency, which ``ADVANCE`` includes. The last tap of a blended set enters the filter with weight p/4 only (not at all at p = 0), so a table must let the response die out within TAPS - 1 slices (23 slices at 24 taps, 31 at 32 taps).

Slice k_B is the first slice filtered with the new set, and the swap takes place at its FIR input edge e, so the set is re-timed by the offset of the edge that holds the boundary on the grid in force there. The swap therefore comes e - M cycles after the marker, which is lead - p unless a ``RELEASE`` write has moved the grid, and never later than the lead. The shadow set is complete at edge M + 15. The earliest swap at the minimum lead is edge M + 29 for a boundary in the last cycle of a slice, and edge M + 26 after a ``RELEASE`` write.

The ``SWAP_HOLD`` setting is sampled at edge M, and ``LEAD`` and ``ADVANCE`` at edge M + 1. If the hold is set, that marker's swap is suppressed and the active set is kept for the next turn, even if the setting is cleared before the boundary. The turn boundary itself still takes place for the correction. A marker sampled before the boundary of the previous marker is ignored. Supported turns are 20 to 256 slices, so this only happens with a faulty timing block. After a core reset, a marker sampled before edge F + 7 of the first frame strobe is ignored too, because the slice grid that places its boundary is set by that strobe.

Correction
----------

The boundaries divide the slices into turns. Turn n starts with slice k_n (the slice that holds boundary B_n) and its length is L_n = k_(n+1) - k_n slices. Its filter results y_c[k_n + j] are written to the delay memory as word j. A turn is valid when it started after the last core reset and ended at a boundary within 256 slices. If slice k_n + 256 arrives before the next boundary, the turn is invalid and writing stops until the next boundary. Word addresses are j mod 256.

Every slice of an open turn from slice k_n + 256 (its 257th) up to the slice before the next boundary sets ``TURN_OVERRUN``, bit 12 of ``FLAGS``. The bit is set at the edge at which a saturated result of the same slice would set bit 10 + c. A turn of exactly 256 slices sets nothing, because its slice k_n + 256 holds the next boundary, and no slice before the first boundary after a core reset sets it. While markers stay missing, every further slice sets the bit again, so a clear written during the outage is followed by a new set within one slice. ``STATUS`` bit 4 keeps the latest completed turn through such an outage and shows no lost turn, so software that must see every lost turn reads ``TURN_OVERRUN``. Software that clears the flags with 0x0FFF leaves bit 12 set.

The read pass of turn n + 1 starts at edge R = B_(n+1) - advance, where advance is the ``ADVANCE`` setting limited to lead - 12. The correction applied to the drive sample sampled at edge t, for R <= t and before the next read pass starts, is

    tau = t - R,  j = floor(tau / 4),  u = tau mod 4
    corr_c(t) = floor(((4 - u) * v_c(j) + u * v_c(j + 1)) / 4)

where v_c(j) = y_c[k_n + j] if turn n is valid and j <= L_n, and zero otherwise. Note that v_c(L_n) is the first word of turn n + 1, which by then is written, so a turn one slice longer than the one before is corrected in full. L_n counts slices whatever their lengths, so after a ``RELEASE`` write it need not be a quarter of the turn's span in edges. A read pass that starts before the FIR input edge of slice k_(n+1) takes L_n and the turn's validity on the grid in force at the marker, and takes them again at that edge, so a ``RELEASE`` write between the marker and that edge changes only the words that the pass reads from then on. Before the first read pass after a core reset, corr_c(t) is zero.

The output is

    dac_c = sat16(drive_c(t) - corr_c(t))   if CORR_EN is set
    dac_c = drive_c(t)                      otherwise

and the DAC output port holds it from edge t + 2 until edge t + 3, so a drive sample reaches the DAC port two cycles after it is sampled. ``dac0_out`` and ``dac1_out`` are zero while the core is in reset. ``ADVANCE`` is set to the block's own latency from lane input to DAC output plus the latencies outside the block, so that each correction reaches the same bunch one turn later. The block's own part is ``RELEASE`` + 14 cycles (27 at the reset value): the lane latency, the slice of re-timing and the two cycles from drive to DAC.

A sample whose difference lies outside the 16-bit range, so that sat16 limits it, sets bit 8 + c of ``FLAGS`` at edge t + 2, as the clipped sample reaches the DAC port. With ``CORR_EN`` clear the difference is the drive itself, which never clips.

Monitor bus
-----------

``mon_out`` changes at edge t + 1 to ``mon_in`` sampled at edge t, so a block that samples it at edge t + 2 sees that value. The two stages have no reset, so the bus passes through during a core reset.

Register port
-------------

An access is a four-phase handshake on ``cfg_clk``. The master sets ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises ``reg_req``. The block raises ``reg_ack`` once the access is done, with ``reg_rdata`` valid for a read. The master then lowers ``reg_req``, and the block lowers ``reg_ack``. The master raises ``reg_req`` again only after ``reg_ack`` is low. The request and acknowledge are synchronized between ``cfg_clk`` and ``core_clk``, so an access takes about ten ``cfg_clk`` cycles.

Each phase is fixed to a ``cfg_clk`` edge:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - phase
     - edge
   * - request accepted
     - the first edge at which ``reg_req`` is sampled high while the port is ready. The port takes ``reg_we``, ``reg_addr`` and ``reg_wdata`` at that edge, and a later change of them does not alter the access.
   * - port ready
     - from the edge after the one at which ``reg_ack`` falls, and no earlier than the third edge after the one at which it rose. After a reset, from the third edge after ``cfg_rst_n`` or ``core_rst_n`` rises.
   * - acknowledge
     - ``reg_ack`` rises at the edge at which the port sees the core's acknowledge. ``reg_rdata`` changes at that edge only, and keeps its value through a register port reset.
   * - release
     - ``reg_ack`` stays high for as long as ``reg_req`` is sampled high, and falls at the first edge at which ``reg_req`` is sampled low.

In functional operation the core takes an access at the third ``core_clk`` edge after the ``cfg_clk`` edge that accepts it, which is within 64 ns of ``reg_req`` rising at the clock rates above. A register write takes effect at the edge after that one. A read returns the register as it stands in the cycle after the edge at which the core takes it.

A write returns no read data, and ``reg_rdata`` after it is not defined.

Registers
~~~~~~~~~

Settings and status are 16 bits wide. Unused bits read as zero. The bits of ``FLAGS`` are sticky. Each is set by its event, cleared by a write of one to it and by the core reset, and an event in the cycle of a clear sets it. Bits 11 to 8 of ``FLAGS`` are present from release 1.1, and bit 12 from release 1.4. Writes to read-only registers and to unused addresses are acknowledged and ignored, and reads of unused addresses return zero.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 10 54

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0000
     - ``ID``
     - RO
     - 0xB1FF
     - block identifier
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``CORR_EN`` (correction enable), bit 1 ``SWAP_HOLD``
   * - 0x0002
     - ``LEAD``
     - RW
     - 64
     - bits 6 to 0, cycles from marker to turn boundary, used limited to 32 to 64
   * - 0x0003
     - ``ADVANCE``
     - RW
     - 0
     - bits 6 to 0, cycles from read-pass start to boundary, used limited to lead - 12
   * - 0x0004
     - ``RELEASE``
     - RW
     - 13
     - bits 5 to 0, release slot after the frame strobe
   * - 0x0005
     - ``STATUS``
     - RO
     - 0
     - bits 3 to 0 lane N aligned, bit 4 the latest completed turn is valid (updated at edge B + 1 of the boundary that ends the turn, and kept while an open turn passes 256 slices)
   * - 0x0006
     - ``FLAGS``
     - W1C
     - 0
     - bits 3 to 0 lane N overflow, bits 7 to 4 lane N misalignment, bits 9 and 8 channel c output clipped, bits 11 and 10 channel c filter output saturated, bit 12 ``TURN_OVERRUN``. Writing one clears a bit, and 0x1FFF clears every flag. Bits 15 to 13 read zero.
   * - 0x0007
     - ``LANE_LATENCY``
     - RO
     - 0
     - bits 7 to 0, edges from F to the FIR input edge of slice 0 for the latest multiframe released with all four lanes aligned, updated at that edge
   * - 0x0008
     - ``SWAP_LATENCY``
     - RO
     - 0
     - bits 7 to 0, edges from M to the swap (e - M) for the latest swap, updated at the swap
   * - 0x0009
     - ``TURN_LENGTH``
     - RO
     - 0
     - bits 8 to 0, L of the latest valid turn, updated at edge B + 1 of the boundary that ends it
   * - 0x000A
     - ``TURN_OFFSET``
     - RO
     - 0
     - bits 1 to 0, p of the boundary of the latest accepted marker, updated at edge M + 1, and again at the FIR input edge e of slice k_B if a ``RELEASE`` write has moved the grid since
   * - 0x000B
     - ``TAP_COUNT``
     - RO
     - TAPS
     - taps per channel
   * - 0x2000 to 0x3FFF
     - tap table
     - RW
     -
     - address bit 12 channel c, bits 11 to 5 ramp point r, bits 4 to 0 tap i. Bits 11 to 0 hold a_c,r[i], and reads return it sign-extended. Taps i of TAPS and above read zero and ignore writes.
   * - 0x4000 to 0x41FF
     - delay memory
     - RW
     -
     - address bit 8 channel c, bits 7 to 0 word j. Holds y_c of word j.

The tables are held in SRAM, so they keep their contents through every reset and start with unknown contents at power-up. A table access waits for a cycle in which the memory is free of the datapath, which always has priority.

Requests on one resource
~~~~~~~~~~~~~~~~~~~~~~~~

- Tap table write against the interpolator's reads: the interpolator reads each word in the few cycles after a marker. A table write that lands in that time is taken before or after the read of its word, and the order is free. Each field is written alone, so every blended tap comes from a wholly old or wholly new field.
- Write to a tap set in use: a ramp point that is rewritten field by field is blended from a mix of old and new fields for every marker that comes during the rewrite. To avoid that, software sets ``SWAP_HOLD`` before the rewrite and clears it afterwards. A marker sampled while the hold is set is not swapped, whenever the hold is cleared.
- Delay memory: software reads and writes take free cycles between the datapath's reads and writes. A word written by software is overwritten when the datapath next writes that word, and a read returns the word as it stands. The order against the datapath's own access is free.
- Settings: a write to ``LEAD``, ``ADVANCE`` or ``SWAP_HOLD`` takes effect at the next marker. A write to ``RELEASE`` moves the release slot and the slice grid at once. An aligned lane that reads its marker at the new slot stays aligned, and any other aligned lane flags misalignment once and rejoins at the new slot. Samples are not defined from the write until the lanes are aligned at the new slot. A change of ``CORR_EN`` applies from the drive sample sampled at the edge after the one at which the write takes effect.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released through a reset synchronizer in every domain that uses it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``core_rst_n``
     - Every core-domain register returns to its reset value: settings, status and flags, active and shadow taps, the slice delay line, the turn state (no valid turn) and the read side of every lane (searching). ``dac0_out`` and ``dac1_out`` are zero from the assertion on. The registers that drive the memories' inputs or decide what those load (the core side of the register port, the interpolator, the filter sum and the delay memory's control) take the reset at the second or third ``core_clk`` edge after ``core_rst_n`` falls, so that a memory's inputs change only just after a clock edge and every table word survives the reset. A fall within three edges after a release reaches them at once, while the memories are still idle. ``core_rst_n`` is held low for at least three ``core_clk`` cycles. Let R be the first ``core_clk`` edge after ``core_rst_n`` rises. The first drive sample after the reset is the one sampled at edge R + 2, so the DAC outputs stay zero up to edge R + 4 and carry that sample from edge R + 4. A shorter pulse still resets the whole core, which is then released at the fourth ``core_clk`` edge after ``core_rst_n`` falls or later. The write side of every lane holds its pointer at zero until the core reset has been released in that lane's clock. The tables keep their contents. A register access is not taken from the edge at which the register port's core side takes the reset until the reset ends. An access that the core had completed when that side took the reset is acknowledged with its result, during the reset or after it, and is not carried out again. Its read data do not change until the port has copied them. An access that the core had taken but not completed is carried out again once the reset ends, which repeats a table write that had already reached the memory. Such an access, and one requested during the reset, is taken within 32 core cycles after ``core_rst_n`` rises.
   * - ``rx_rstN_n``
     - Lane N restarts. Its write side and its read side in the core both return to their reset state, and its samples are zero until it rejoins at a release slot. No octet that the lane wrote before the restart is read after it. The other lanes and the core keep running. The lane's bit in ``STATUS`` is clear from the first ``core_clk`` edge after ``rx_rstN_n`` falls until the lane rejoins, and the restart sets none of the lane's flags, at its start or at its end.
   * - ``cfg_rst_n``
     - The handshake returns to idle and ``reg_ack`` is low. The held address, write data and read data have no reset. An access that the core had already taken is completed in the core with the held address and data, and no new access is taken until the core has finished it. That access is never acknowledged, so a request accepted after the reset receives neither its acknowledge nor its read data, even when it reaches the core before the access completes. A request that is high when the reset ends is taken as a new access. The reset can be shorter than a ``cfg_clk`` period.

Test mode
---------

With ``test_mode`` high and ``scan_en`` low, every clock input takes ``test_clk`` and the reset inputs have no effect, because every reset synchronizer is held inactive. The block then runs from ``test_clk`` as it does in functional operation, with every cycle counted in ``test_clk`` edges. A drive sample sampled at edge t reaches the DAC port at edge t + 2, and ``mon_out`` changes at edge t + 1 to ``mon_in`` sampled at edge t. The register port keeps the phases of its handshake, except that it is ready for the next request from the sixth edge after the edge at which ``reg_ack`` rose, and the core copies the address and data of an access at the third edge after the edge at which the port accepts it. The lanes write at the core's rate but are read at half of it, so their samples and flags carry no meaning in test mode.

``test_mode`` is changed only while ``test_clk`` and the functional clocks are low, and the functional clocks can be stopped while it is high.
