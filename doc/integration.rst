Integration notes
=================

``blff`` is delivered as a hard macro for flat placement in the LLRF controller chip. This note lists what the chip must provide and how the block is set up.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - use
   * - GDS
     - the layout, merged with the kit's cell and SRAM layouts
   * - LEF
     - abstract with pins on Metal2 to Metal4 at the edges and supply pins on TopMetal1
   * - Liberty
     - timing models at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners, each written from a session with that corner alone
   * - netlist and SPEF
     - the routed netlist and its parasitics, for flat timing at the chip
   * - SDC
     - ``func`` and ``shift`` constraints of the block
   * - pin order
     - pins by side and offset

The design is flat, with no hardened partition inside, so flat timing across a hierarchy does not apply to the block itself. The chip times the block from its Liberty views or flat from its netlist and SPEF.

Clocks and timing block
-----------------------

``core_clk`` enters in the north corridor and must reach the block's pin with the chip tree's own insertion delay. The block's tree adds at most 2.7 ns. The four lane clocks come from the lane deserializers at the west edge and are frequency-locked to half the core clock.

The timing block drives ``tm_frame`` once every 64 core cycles. The ADC's link must be set up so that the marker frame of a multiframe is launched no earlier than the core edge that samples ``tm_frame`` and less than four core cycles after it. With ``RELEASE`` at its reset value of 13, the lane latency is 21 cycles.

``tm_rev`` arrives about 500 ns (66.5 cycles) before the beam's turn boundary. ``LEAD`` places the block's boundary on the beam's and must lie between 32 and 64 cycles. ``ADVANCE`` is the sum of the block's own latency from lane input to DAC output and the latencies of the ADC and DAC paths outside the block, and is limited by the block to ``LEAD`` less 12 cycles. Turns of 20 to 256 slices (0.6 to 7.68 us) are supported.

Register programming
--------------------

The tables keep their contents through every reset but not through power-down. After power-up, software loads every ramp point that the ramp uses into the tap table, sets ``LEAD``, ``ADVANCE`` and ``RELEASE``, waits for all four lanes to show aligned in ``STATUS`` and then sets ``CORR_EN``. To rewrite a ramp point that is in use, software sets ``SWAP_HOLD``, writes the taps and clears the hold.

Power
-----

The block's supply pins are its TopMetal1 straps. The chip's TopMetal2 straps cross them at a pitch of 150 um, and the block's static IR drop of at most 3% per rail is measured with feed points at those crossings. The chip's own share of the drop comes on top, so the chip's budget must allow for the block's.

Test
----

In ``test_mode`` every clock input takes ``test_clk`` and every reset synchronizer is held inactive. The eight scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]`` and shift at 25 MHz with ``scan_en`` high.
