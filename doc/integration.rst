Integration notes
=================

``blff`` is delivered as a hard macro for flat placement in the LLRF controller chip. This note lists what the chip must provide and how the block is set up.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - view
     - file in ``build/views``
     - use
   * - GDS
     - ``blff.gds``
     - the layout, merged with the kit's cell and SRAM layouts
   * - LEF
     - ``blff.lef``
     - abstract with pins on Metal2 to Metal4 at the edges and supply pins on TopMetal1
   * - Liberty
     - ``blff_slow.lib``, ``blff_fast.lib``
     - timing models at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners, each written from a session with that corner alone
   * - netlist and SPEF
     - ``blff.v``, ``blff_slow.spef``, ``blff_fast.spef``
     - the routed netlist and its parasitics at max and min RC, for flat timing at the chip
   * - SDC
     - ``blff_func.sdc``, ``blff_shift.sdc``
     - ``func`` and ``shift`` constraints of the block
   * - pin order
     - ``blff_pins.txt``
     - pins by side and offset

The design is flat, with no hardened partition inside, so flat timing across a hierarchy does not apply to the block itself. The chip times the block from its Liberty views or flat from its netlist and SPEF.

Clocks and timing block
-----------------------

``core_clk`` enters in the north corridor and must reach the block's pin with the chip tree's own insertion delay. The block's tree adds at most 2.7 ns. The four lane clocks come from the lane deserializers at the west edge and are frequency-locked to half the core clock.

The timing block drives ``tm_frame`` once every 64 core cycles. The ADC's link must be set up so that the marker frame of a multiframe is launched no earlier than the core edge that samples ``tm_frame`` and less than four core cycles after it. With ``RELEASE`` at its reset value of 13, the lane latency is 21 cycles.

``tm_rev`` arrives about 500 ns (66.5 cycles) before the beam's turn boundary. ``LEAD`` places the block's boundary on the beam's and must lie between 32 and 64 cycles. ``ADVANCE`` is the sum of the block's own latency from lane input to DAC output (27 cycles with ``RELEASE`` at 13) and the latencies of the ADC and DAC paths outside the block, and is limited by the block to ``LEAD`` less 12 cycles. Turns of 20 to 256 slices (0.6 to 7.68 us) are supported.

Register programming
--------------------

The tables keep their contents through every reset but not through power-down. After power-up, software loads every ramp point that the ramp uses into the tap table, sets ``LEAD``, ``ADVANCE`` and ``RELEASE``, waits for all four lanes to show aligned in ``STATUS`` and then sets ``CORR_EN``. To rewrite a ramp point that is in use, software sets ``SWAP_HOLD``, writes the taps and clears the hold.

Power
-----

The block's supply pins are its TopMetal1 straps. The chip's TopMetal2 straps cross them at a pitch of 150 um, and the block's static IR drop of at most 3% per rail is measured with feed points at those crossings. The chip's own share of the drop comes on top, so the chip's budget must allow for the block's.

Test
----

In ``test_mode`` every clock input takes ``test_clk`` and every reset synchronizer is held inactive. The eight scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]`` and shift at 25 MHz with ``scan_en`` high.

Building the views
------------------

``make views`` writes every file of the views table from the final database, ``build/final/blff.odb``, and first runs the flow and the GDS stream where they are out of date. On a routed database it takes about 30 seconds, half of it for the GDS. The logs are kept in ``build/views/log``.

The abstract blocks Metal1 to Metal5 and TopMetal1 over the whole outline, so the chip reaches the block only at its pins and crosses it on TopMetal2. The signal pins carry their antenna areas.

The parasitics are extracted with the platform's rules and with the via resistance of the technology LEF. The rules are nominal only, so the slow file scales their capacitance by 1.12 and the fast file by 0.88, in its capacitance unit, as sign-off does.

The timing models describe the functional mode. They are written from a copy of ``blff_func.sdc`` without its ``set_driving_cell`` line (``blff_func_model.sdc``), because a driving cell on a clock port would be counted into every arc. Each model comes from a session that holds its own corner and SPEF alone. ``test_clk``, ``test_mode``, ``scan_en`` and ``scan_in`` have no arcs, since the functional mode holds them, so the chip must time the shift mode flat from the netlist, the SPEF and ``blff_shift.sdc``. Both SDC files take their port budgets from sign-off's helper ``/opt/signoff/sdc.tcl``, which must be readable where the chip reads them.

Model figures of the current layout, at the least input slew and output load:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - slow
     - fast
   * - ``core_clk`` to ``dac*_out``
     - 1.88 to 2.29 ns
     - 0.80 to 0.94 ns
   * - setup on ``drive*_in``
     - -0.48 to -0.31 ns
     - -0.20 to -0.15 ns
   * - hold on ``drive*_in``
     - 0.64 to 0.80 ns
     - 0.30 to 0.35 ns
   * - ``core_clk`` insertion delay
     - 1.36 to 1.56 ns
     - 0.57 to 0.69 ns
   * - ``core_clk`` minimum period
     - 6.81 ns
     - 2.94 ns

Note that the inputs need hold after the clock edge at the pin, because the block's tree delays the clock to its registers.

Pin order
~~~~~~~~~

``blff_pins.txt`` has a line of column names and then one line for each pin shape:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - column
     - contents
   * - ``pin``
     - port name, one bit a line
   * - ``direction``
     - ``input``, ``output`` or ``inout``
   * - ``side``
     - ``west``, ``north``, ``east`` or ``south``, or ``top`` for a supply strap
   * - ``layer``
     - layer of the shape
   * - ``position_um``
     - centre of the shape along its side, from the die's south-west corner (x for a supply strap)
   * - ``order``
     - place on its side, from 1 at the south end of the west and east sides and at the west end of the north and south sides

Check
~~~~~

The last step of ``make views`` compares the views with the netlist's ports and the die and fails on any difference. Its report, ``build/views/log/check_views.rpt``, ends in ``VIEWS PASS`` or ``VIEWS FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - checked
   * - LEF
     - size equal to the die, every port bit as a pin with the netlist's direction on one of Metal2 to Metal4 at the outline, VDD and VSS on TopMetal1 alone, obstructions on Metal1 to Metal5 and TopMetal1
   * - Liberty, each corner
     - every port bit as a pin with the netlist's direction, supply pins VDD and VSS, an arc from ``core_clk`` to every ``dac*_out`` bit, setup and hold arcs against ``core_clk`` on every ``drive*_in`` bit
   * - Liberty, both corners
     - a clock-to-output at the fast corner below the slow one on every ``dac*_out`` bit, which a fast model written with the slow corner loaded would not have
   * - pin order
     - every port bit once, on the LEF's layer
