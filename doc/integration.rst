Integration notes
=================

``blff`` is delivered as a hard macro for flat placement in the LLRF controller chip. This note lists what the chip must provide and how the block is set up.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - view
     - file in each release's views folder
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
     - the routed netlist and its parasitics at max and min RC in a unit of 1 fF, for flat timing at the chip
   * - SDC
     - ``blff_func.sdc``, ``blff_shift.sdc``
     - ``func`` and ``shift`` constraints in plain SDC, with the port budgets resolved on the layout
   * - pin order
     - ``blff_pins.txt``
     - pins by side and offset

The views of release 3.1 are written by ``make release`` into ``build/taps32/views`` from release 3.0's routed database, with the filled GDS, those of release 3.0 by ``make release-3.0`` into the same folder with the unfilled GDS, those of release 2.1 by ``make release-2.1`` into ``build/fast/views``, those of release 2.0 by ``make release-2.0`` into ``build/compact/views``, those of release 1.4 by ``make release-1.4`` into ``build/eco/views`` from the routed database of its change in metal alone, and those of release 1.3 by ``make release-1.3`` into ``build/views``. The table above names the files of every release. The design is flat, with no hardened partition inside, so flat timing across a hierarchy does not apply to the block itself. The chip times the block from its Liberty views or flat from its netlist and SPEF.

Clocks and timing block
-----------------------

``core_clk`` enters in the north corridor and must reach the block's pin with the chip tree's own insertion delay. The block's tree adds at most 2.7 ns. The four lane clocks come from the lane deserializers at the west edge and are frequency-locked to half the core clock.

The block comes in two speed grades with the same function, ports and registers. Release 2.0 runs the core at 7.518 ns (133.0 MHz) and release 2.1 at 6.65 ns (150.4 MHz), for an ADC that samples at 150 MS/s. The grade is a property of the views: each grade's Liberty and SDC hold its own periods, and a grade is signed off only at those periods. The minimum periods in the table are those of each grade's timing models (runs 41 and 45), which count paths between the block's registers alone; no sign-off ran at a shorter period than the grade's. Setup uncertainty is 0.226 ns on ``core_clk`` and 0.451 ns on each ``rx_clk`` at both grades, and the port budgets in ns are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - clock or figure
     - release 2.0
     - release 2.1
   * - ``core_clk`` period
     - 7.518 ns
     - 6.65 ns
   * - ``rx_clk0`` to ``rx_clk3`` period
     - 15.036 ns
     - 13.3 ns
   * - ``cfg_clk`` period, scan shift period
     - 40 ns, 40 ns
     - 40 ns, 40 ns
   * - minimum period of ``core_clk`` in the slow and fast models
     - 7.286 and 3.070 ns
     - 6.497 and 2.771 ns
   * - minimum period of the lane clocks in the slow model, worst
     - 4.132 ns
     - 3.782 ns
   * - lane octet valid after its ``rx_clk`` edge
     - 1.0 to 7.5 ns
     - 1.0 to 7.5 ns
   * - ``LEAD``, 32 to 64 cycles
     - 240.6 to 481.2 ns
     - 212.8 to 425.6 ns
   * - delay that the chip adds to ``tm_rev``, at least
     - 18.8 ns
     - 74.4 ns
   * - outside ADC and DAC budget at ``LEAD`` 64, ``RELEASE`` 13 (25 cycles)
     - 188.0 ns
     - 166.3 ns
   * - slice (4 cycles)
     - 30.07 ns
     - 26.6 ns
   * - turns of 20 to 256 slices
     - 0.60 to 7.70 us
     - 0.53 to 6.81 us
   * - span of the 24 taps
     - 721.7 ns
     - 638.4 ns
   * - span of the 32 taps of release 3.0, at release 2.0's clocks
     - 962.3 ns
     -

The timing block drives ``tm_frame`` once every 64 core cycles. The ADC's link must be set up so that the marker frame of a multiframe is launched no earlier than the core edge that samples ``tm_frame`` and less than four core cycles after it. With ``RELEASE`` at its reset value of 13, the lane latency is 21 cycles.

``tm_rev`` arrives about 500 ns before the beam's turn boundary. ``LEAD`` places the block's boundary on the beam's and must lie between 32 and 64 cycles, so the chip delays ``tm_rev`` by at least 500 ns less 64 cycles, the figure in the table, for the block's boundary to fall on the beam's. ``ADVANCE`` is the sum of the block's own latency from lane input to DAC output (27 cycles with ``RELEASE`` at 13) and the latencies of the ADC and DAC paths outside the block, and is limited by the block to ``LEAD`` less 12 cycles. Turns of 20 to 256 slices are supported, whose length in time the table gives for each grade. A ring whose turn is longer than 256 slices overruns the delay memory, which sets ``TURN_OVERRUN``.

The ADC and DAC paths outside the block therefore share a budget of ``LEAD`` less 39 cycles. At the largest ``LEAD`` of 64 and the reset ``RELEASE`` of 13 this is 25 cycles, whose length the table gives for each grade. It covers the path from the beam's passage at the pickup to the sample's arrival at the lane inputs and the path from the DAC output port to the field at the cavity. ``RELEASE`` cannot be set below 13, so no setting widens the budget, and each step of ``RELEASE`` above 13 narrows it by one cycle.

Register programming
--------------------

The tables keep their contents through every reset but not through power-down. After power-up, software loads every ramp point that the ramp uses into the tap table, sets ``LEAD``, ``ADVANCE`` and ``RELEASE``, waits for all four lanes to show aligned in ``STATUS`` and then sets ``CORR_EN``. To rewrite a ramp point that is in use, software sets ``SWAP_HOLD``, writes the taps and clears the hold.

Power
-----

The block's supply pins are its TopMetal1 straps. The chip's TopMetal2 straps cross them at a pitch of 150 um, and the block's static IR drop is measured with feed points at those crossings. The drops of block and chip add, and together they must stay within 3% of the supply on each rail. The block keeps 0.5% of it, and the chip may drop 2.5% from its supply pads to the TopMetal2 straps above the block.

The block's share is more than twice its measured drop at any offset of the chip's straps. The offset is not yet fixed, so the drop was measured with the first VDD strap at three heights above the south edge, with the VSS straps half a pitch above:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - first VDD strap above the south edge
     - feed points, VDD and VSS
     - drop, worst rail
   * - 75 um
     - 200 and 175
     - 0.19% (run 15)
   * - 37.5 um
     - 200 and 200
     - 0.18% (run 18)
   * - 10 um, first strap below the core
     - 175 and 200
     - 0.19% (run 18)

Test
----

In ``test_mode`` every clock input takes ``test_clk`` and every reset synchronizer is held inactive. The eight scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]`` and shift at 25 MHz with ``scan_en`` high.

Building the views
------------------

``make views`` writes every file of the views table from the final database, ``build/final/blff.odb``, and first runs the flow and the GDS stream where they are out of date. On a routed database it takes about a minute, a third of it for the GDS. The logs are kept in ``build/views/log``.

The abstract blocks Metal1 to Metal5 and TopMetal1 over the whole outline, so the chip reaches the block only at its pins and crosses it on TopMetal2. The signal pins carry their antenna areas.

The parasitics are extracted with the platform's rules and with the via resistance of the technology LEF. The rules are nominal only, so every capacitance of the slow file is the nominal value times 1.12 and every one of the fast file the nominal value times 0.88, as sign-off takes them. Both files give capacitance in a unit of 1 fF, with no factor in the unit, so a tool that rewrites or merges units keeps the scaling.

The view constraints are the block's own constraints as sign-off reads them, with the port budgets resolved so that a chip tool can read them alone. Each port budget of ``core_clk``, ``cfg_clk`` and ``test_clk`` counts from the clock pin of one register (``-reference_pin``), the one whose clock arrival lies nearest the mean arrival of the clock's registers at both corners. A chip that times the block from its Liberty views, where that pin does not exist, adds the mean arrival to each input budget and takes it from each output budget:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - mean clock arrival after the pin
     - slow
     - fast
   * - ``core_clk``
     - 1.603 ns
     - 0.694 ns
   * - ``cfg_clk``
     - 1.020 ns
     - 0.445 ns
   * - ``test_clk``
     - 2.300 ns
     - 0.926 ns

The constraints use the SDC commands and Tcl's ``set``, ``list`` and ``foreach`` only.

The timing models describe the functional mode. They are written from a copy of ``blff_func.sdc`` without its ``set_driving_cell`` line (``build/views_work/blff_func_model.sdc``), because a driving cell on a clock port would be counted into every arc. Each model comes from a session that holds its own corner and SPEF alone. ``test_clk``, ``test_mode``, ``scan_en`` and ``scan_in`` have no arcs, since the functional mode holds them, so the chip must time the shift mode flat from the netlist, the SPEF and ``blff_shift.sdc``.

Model figures of release 1.0 (run 18), at the least input slew and output load. Release 1.1 moves some of them by the amounts in the last section.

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

The setup and hold arcs and the minimum periods already contain the block's 5% derates, and the minimum periods its setup uncertainty as well. The clock-to-output arcs contain no derate, so the chip's own derate applies to them once. The chip must not derate the model's timing checks again (``-cell_check``), and a chip that uses other derates gets the block's inside the checks regardless. Clock uncertainty is in no arc, so the chip's counts once.

Each minimum period comes from the register-to-register paths of its clock, timed flat with ideal clocks. At the slow corner the worst ``core_clk`` path, from ``g_fir[2].u_fir_group.cycle_q[1]`` to ``g_fir[2].u_fir_group.sum0_q[29]``, has 0.708 ns of setup slack at the signed-off period of 7.518 ns, which gives the 6.81 ns of the table. The timer marks the minimum periods of ``core_clk``, ``rx_clk0`` to ``rx_clk2`` and ``cfg_clk`` as a guess, because these clocks open latches. The latches are the ten scan lockup latches: ``scan_lockup_0_1`` opens on ``core_clk``, ``scan_lockup_0_2`` to ``scan_lockup_0_4`` on ``rx_clk0`` to ``rx_clk2``, and ``scan_lockup_0_0`` and ``scan_lockup_1_0`` to ``scan_lockup_5_0`` on ``cfg_clk``. Each passes a flop's output to a scan data input only. With timing through them turned off, every minimum period at both corners is the same to the last printed digit, 1 fs (``build/views/log/models_flat_CORNER_view.log``, run 20), so no latch sets one. The block is signed off by its setup slack at 7.518 ns with propagated clocks, +0.965 ns at the slow corner.

Models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` compares every arc of each model with flat timing. At each corner the routed netlist is timed with that corner's SPEF, and the model in a wrapper with the same ports, both from the same constraints and each corner in a session of its own. Port delays count from the clock port on both sides, because the reference register does not exist in the model. Outputs are compared by arrival, inputs by the slack of the worst path from the port and clocks by the minimum period, rise and fall, late and early, 1,690 figures a corner. The tables below give the largest difference, model less flat, for the view constraints (``build/views/log/models_CORNER_view.rpt``) and for the constraints that the models were written from, without input drivers (``models_CORNER_written.rpt``). They come from run 18, and release 1.1 gave the same figures in run 20.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - arcs
     - view, slow
     - view, fast
     - written, slow
     - written, fast
   * - clock to ``dac*_out`` and ``mon_out``
     - +6.1 ps
     - +4.1 ps
     - -1.8 ps
     - +1.1 ps
   * - clock to ``reg_ack`` and ``reg_rdata``
     - +12.4 ps
     - +8.5 ps
     - +2.9 ps
     - +1.8 ps
   * - setup of ``drive*_in``, ``tm_*``, ``mon_in``, ``rx_data*``, ``rx_ctrl*``
     - +3.9 ps
     - +2.4 ps
     - 0.0 ps
     - 0.0 ps
   * - hold of the same
     - -4.8 ps
     - -3.2 ps
     - 0.0 ps
     - 0.0 ps
   * - setup of ``reg_addr``, ``reg_wdata``, ``reg_req``, ``reg_we``
     - -24.4 ps
     - -15.2 ps
     - -1.3 ps
     - -1.4 ps
   * - hold of the same
     - +19.8 ps
     - +11.7 ps
     - 0.0 ps
     - 0.0 ps
   * - minimum period of each clock
     - +0.3 ps
     - +1.2 ps
     - +0.3 ps
     - +1.2 ps

As written, every arc agrees within 2.9 ps. Under the view constraints every arc outside the register port agrees within 6.1 ps, and those of ``reg_*`` and ``cfg_clk`` differ by up to 24.4 ps. The model gives each port's internal wire as a lumped pin capacitance, so the input driver of the constraints sees the whole wire capacitance without the shielding of its resistance. The register port pins have 0.05 to 0.13 pF of wire ahead of their first cell, the most of any inputs, and on ``reg_addr[14]`` the driver's delay is 146 ps on the model against 115 ps flat. The effect is pessimistic for setup and for the late clock-to-output, and optimistic by up to 20 ps for hold on ``reg_addr``. The check allows 30 ps on those pins and 10 ps on every other. A chip that times the register port from the models should keep 25 ps of hold margin on ``reg_addr``, or time the port flat. The register port runs on the 40 ns ``cfg_clk`` with 16 ns budgets at both ends, so its timing is not close at the chip. Apart from the driver, the model's setup tables on ``reg_addr`` follow the input slew less closely than flat timing does. With ideal input ramps and no driver, the model's setup slack on ``reg_addr[14]`` at the slow corner was 12 ps better than flat at 0.1 ns of slew and 16 to 18 ps better at 0.17 to 0.64 ns, while its hold tables matched. This comes from the model writer and was measured on that pin and ``drive0_in[3]`` only.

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
   * - SDC, each mode
     - read in a Tcl interpreter that holds only the SDC commands and Tcl's safe commands, so that a ``source``, a file access or a procedure of any tool fails, and no name of a file or path in the text; every port, pin, clock and library cell that it names is in the netlist or defined before use
   * - SPEF, each corner
     - capacitance unit without a factor, the same nets as the nominal extraction, and the total capacitance of the nets and of the elements within 0.1% of the nominal total times 1.12 (slow) or 0.88 (fast), in ``build/views/log/check_spef.rpt``
   * - pin order
     - every port bit once, on the LEF's layer

Changes in release 3.3
----------------------

Release 3.3 is release 3.2 with two RTL mends, laid out again in the same die with the same pins, pin order, supply straps, feed points and fill. ``make taps32-views`` checks that its LEF's outline and pins and its pin order equal release 1.4's. What changes for the chip and its software:

- ``TURN_LENGTH``, ``STATUS`` bit 4 and the read pass count the slices of a turn, also when a ``RELEASE`` write has left a slice shorter or longer than four edges in it. Software that derives the turn's duration from ``TURN_LENGTH`` after such a write reads one slice more than release 3.2 gave where a short slice lay in the turn.
- A register access that the core completed before a core reset is acknowledged with its result, during the reset or after it, and is not carried out again. ``reg_rdata`` does not change while ``reg_ack`` may be copying it. Software that reads a register across a core reset gets either the value before the reset or, for an access not yet completed, the value after it.
- The netlist, SPEF, timing models and GDS are the new layout's. Against release 1.4's models, 1,675 of 1,690 arcs at the slow corner and 1,646 at the fast one moved by more than 1 ps (run 62), and each port keeps its budget.

Changes in release 3.2
----------------------

Release 3.2 is the 32-tap derivative laid out again from RTL that mends faults of releases 1.4 to 3.1. Its die, pins, pin order, supply straps and feed points are release 3.0's, so it takes release 3.1's place in the chip without moving a wire, and its GDS is filled as release 3.1's is. ``make taps32-views`` checks that its LEF's outline and pins and its pin order equal release 1.4's. What changes for the chip and its software:

- No lane aligns before the first ``tm_frame`` after a core reset, and ``LANE_LATENCY`` reads 0 until then. Software that waits for all four lanes to show aligned before it sets ``CORR_EN`` therefore waits for the timing block as well.
- A ``RELEASE`` write moves the release slot and the slice grid at once, and the turn boundary, the swap, the re-timing offset, ``TURN_OFFSET`` and ``SWAP_LATENCY`` follow the grid in force at the boundary. Samples are not defined from the write until the lanes are aligned at the new slot.
- Every ``RELEASE`` up to 20 reads each lane entry at least one core cycle, less the clock trees' insertion difference, from the writes of that entry.
- ``core_rst_n`` is held low for at least three ``core_clk`` cycles with the clock running. The memories' controls take the reset two or three edges after it falls, so a reset never changes a memory's inputs between clock edges and the tables survive every reset. ``dac0_out`` and ``dac1_out`` are zero from the assertion on, as before.
- The netlist, SPEF, timing models and GDS are the new layout's. Against release 1.4's models, 1,676 of 1,690 arcs at the slow corner and 1,645 at the fast one moved by more than 1 ps (run 59), and each port keeps its budget.

Changes in release 3.1
----------------------

Release 3.1 is release 3.0 with the kit's fill in its GDS. Its netlist, LEF view, timing models, SDC, SPEF, pins, pin order, supply straps and feed points are release 3.0's, so it takes release 3.0's place in the chip unchanged. What changes for the chip:

- The GDS holds fill on Activ, GatPoly, Metal1 to Metal5 and TopMetal1 (datatype 22) inside a band 5 um in from the outline, and none on TopMetal2. The block meets the kit's density rules alone on those layers, over its die and in every 800 um window inside it, as the README gives them.
- The chip's fill must add no shape on those layers inside the block's outline. It may fill TopMetal2 over the block, which is the chip's, as are its straps there.
- The fill's own width and space rules are checked by the kit's extra rules in the block's density run, and its coupling is in no view: the SPEF and the models come from the database without fill, and the loss that the fill costs each class of path is given in the README.

Changes in release 3.0
----------------------

Release 3.0 is a derivative with 32 taps per channel, for cavities whose inverse impulse response lasts longer than 24 slices. It runs at the clocks of release 2.0 (``core_clk`` 7.518 ns), and its ports, registers, fixed latencies and timing constraints are release 1.4's. It stands in release 1.4's die with release 1.4's pins, pin order, supply straps and feed points, so a chip that has placed release 1.4 takes it in the same footprint without moving a wire. ``make taps32-views`` checks that its LEF's outline and pins and its pin order equal release 1.4's (LEF PASS, PIN ORDER PASS). What changes for the chip:

- The filter spans 32 slices, 962.3 ns, against 721.7 ns. A table must let the response die out within 31 slices.
- ``TAP_COUNT`` reads 32. Taps 24 to 31 of each ramp point now hold their values and enter the filter, so software loads 32 taps per ramp point and channel where release 1.4 ignored the writes to taps 24 to 31. The address map of the tap table is unchanged.
- The memories inside the block are eight tap memories and the delay memory. Memories 3 and 4 stand back to back in the middle of the core, so the block's obstruction and the chip's access to it over TopMetal2 are unchanged, but the block's power, its cells and its supply current are larger (README).
- The timing models, netlist, SPEF and GDS are the derivative's own. Against release 1.4's models, 1,685 of 1,690 arcs at the slow corner and 1,679 at the fast one moved by more than 1 ps (run 50). The largest moves at the slow corner are the clock-to-output of ``mon_out`` (up to +0.88 ns) and of ``dac0_out`` and ``dac1_out`` (up to +0.74 ns), and the setup time of ``tm_ramp``, which falls by up to 0.65 ns. Each port keeps its budget. The minimum period of ``core_clk`` in the slow model is 7.006 ns (release 1.4: 6.796 ns) and 3.040 ns in the fast one.
- ``tm_ramp[7]`` has a buffer just inside its pin, so its input load is one buffer and a short wire, as on every other port.
- The spare groups follow release 2.1's rule over every row, with a group in each corridor end inside the memory rows (``spare_northcorridor``, ``spare_southcorridor``), 62 groups and 992 cells in all.

Release 3.0 keeps the register port, ``LEAD``, ``ADVANCE`` and ``RELEASE`` as release 1.4 has them, and their spans in time are those of the 133 MHz grade in the table of section Clocks and timing block.

Changes in release 2.1
----------------------

Release 2.1 is release 2.0 at a core clock of 6.65 ns. Its function, ports, registers, outline, pins, pin order, memory places, supply straps and feed points are release 2.0's, so it takes release 2.0's place in the chip without a new placement. ``make fast-views`` checks that its LEF's outline and pins and its pin order equal release 2.0's (LEF PASS, PIN ORDER PASS). What changes for the chip:

- ``core_clk`` at 6.65 ns and each ``rx_clk`` at 13.3 ns, from the grade's SDC (``blff_func.sdc`` in ``build/fast/views``). ``cfg_clk`` and scan shift stay at 40 ns, and the shift constraints are release 2.0's.
- The timing models, netlist, SPEF and GDS are the grade's own. Against release 2.0's models, 1,683 of 1,690 arcs at the slow corner and 1,680 at the fast one moved by more than 1 ps (run 45).
- ``tm_rev`` must be delayed by at least 74.4 ns, against 18.8 ns at release 2.0, and the ADC and DAC paths outside the block share 166.3 ns, against 188.0 ns (section Clocks and timing block).
- Turns last 0.53 to 6.81 us, and the 24 taps span 638.4 ns. A ring with turns longer than 6.81 us overruns the delay memory.
- Two more spare groups stand in the corridor's ends inside the memory rows, ``spare_northcorridor`` and ``spare_southcorridor``, 66 groups and 1,056 cells in all.
- The power of the locked workload rises with the clock, as the README gives it.

The register port is timed on ``cfg_clk`` as before, and software sees the same registers and fields. A register access takes as long in ns as at release 2.0, which is more core cycles.

Changes in release 2.0
----------------------

Release 2.0 has release 1.4's function, ports, registers and timing constraints on a die of three quarters of release 1.4's area, so the chip must place the block again. The outline, the pin positions, the supply straps, the memory places and the timing models change.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - release 2.0
     - release 1.4
   * - die, um (LEF ``SIZE``)
     - 1,330.56 x 1,319.22
     - 1,920.96 x 1,220.94
   * - die area, um2
     - 1,755,301
     - 2,345,377
   * - core, um
     - 1,290.24 x 1,273.86 at (20.16, 22.68)
     - 1,880.64 x 1,175.58 at (20.16, 22.68)
   * - TopMetal1 supply straps, each net
     - 17, 2.2 um wide, 75.6 um apart, VDD centred at x = 71.56 to 1,281.16 um and VSS at 33.76 to 1,243.36 um, from y = 22.46 to 1,296.76 um
     - 25 of each net, at the same width and pitch
   * - corridor of the monitor bus, x, um
     - 616.64 to 713.92
     - 1,223.12 to 1,304.32

Every pin keeps its side and its place in the order along that side (``make check-pin-order``). The positions follow the new edges:

- west, the four lanes from y = 1,156.3 down to 163.0 um, 23.1 um apart;
- east, the drive, DAC and timing block pins from y = 609.0 down to 451.1 um, 2.05 um apart, beside the band that holds the correction unit;
- north, the register port over memory 0 (x = 25.9 to 611.0 um) and ``core_clk``, ``core_rst_n`` and ``mon_in`` in the corridor, alternating between Metal2 and Metal4;
- south, the test and scan pins under memory 5 and ``mon_out`` in the corridor.

Each pin's position beside release 1.4's is given in the pin table below.

The chip's TopMetal2 straps keep release 1.4's pitch of 150 um with the two nets half a pitch apart, and cross every TopMetal1 strap of the block, so the feed points of the drop analysis (``signoff/blff_compact.power.toml``, 153 for VDD and 136 for VSS) are where they cross. The block's own drop is given in the README with the run that measured it.

The seven memories stand as in the plan (section Release 2.0): memories 0 and 5 at the west ends of the rows, memories 1 to 4 and the delay memory in a column flush with the east edge. None is turned. The chip's routing must not pass over the block on Metal1 to Metal5.

The timing models were written again from the routed layout, one corner to a session, and compared with flat timing (``make compact-views``, run 41). Against release 1.4's models, 1,683 of 1,690 arcs at the slow corner and 1,674 at the fast one moved by more than 1 ps. The largest moves at the slow corner are in the register port's inputs (``reg_wdata`` setup 0.85 ns earlier, ``reg_addr`` 0.54 ns), whose pins moved most along the north edge, the lane inputs (up to 0.47 ns), the monitor bus (up to 0.41 ns), the core clock's minimum period (0.22 ns) and the DAC outputs (up to 0.21 ns). The specification's port budgets are met at both corners in release 2.0's sign-off, but the chip must time the block again with the new models.

The spare groups follow release 1.3's rule with an 8 by 6 grid: 64 groups and 1,024 cells, named as in release 1.3 (``spare_COLUMN_ROW`` with ``n`` or ``s`` where a grid point falls on a memory). The decaps fill about 92% of the free sites outside the corridor, about 1.3 nF by release 1.3's estimate. A later change in the base layers that needs new cells first removes decaps by name next to the logic that it changes, in a scripted stage, and reports the capacitance given up. The corridor between the rows holds no cells, to keep its tracks for the wires that cross it, so a change should take its sites only where routing allows.

.. include:: pins_2_0.rst

Changes in release 1.4
----------------------

Release 1.4 adds ``TURN_OVERRUN``, bit 12 of ``FLAGS``, which is set by every slice of an open turn past its 256th and shows each turn that lost its correction (interface specification, sections Registers and Correction). It is cleared by a write of one and by the core reset like the other flags, so software that clears every flag writes 0x1FFF. A write of 0x0FFF leaves the new bit set. Bits 15 to 13 still read zero.

The change is made in metal alone on release 1.3's layout. Every cell, spare, decap and fill included, stays where it is, so the chip keeps release 1.3's base masks. Only the layers below differ between the release 1.3 and release 1.4 GDS (``make check-masks``, run 35), and ``Cont`` and every layer under it are equal:

.. list-table::
   :header-rows: 1

   * - layers
     - change
   * - Metal2, Metal3, Metal4, Via1, Via2, Via3
     - the new wires and vias of 21 nets, 888.5 um of wire added
   * - Metal5, Via4
     - one segment and two vias of a rerouted net removed, since the touched nets now stay on Metal4 and below

The LEF's outline and pins and the pin order equal those of release 1.3 (``reference/release_1_3``), and the LEF's obstructions follow the new wires. The clock trees, the scan chains and their lengths are unchanged; the flop of the new bit is a spare flop that already stood in its chain. None of the 1,690 model arcs moved by more than 1 ps against release 1.3's at either corner, so the mean clock arrivals of the view constraints and every port budget stand as in release 1.3.

Eight of the 912 spare cells are now in use, in groups ``spare_7_3`` and ``spare_6_3``, and 733 logic spares stay free. The decaps fill 96.1% of the free sites, so a later change in the base layers that needs new cells first removes decaps by name in a scripted stage, next to the logic it changes, and reports the capacitance given up.

Changes in release 1.3
----------------------

Release 1.3 keeps the function, ports, registers, memories, outline, pins and pin order of release 1.2. ``make views`` compares the LEF's outline and pins and the pin order with those of release 1.2 (``reference/release_1_2``), and they are equal (run 31). The obstructions and the pins' antenna figures of the LEF follow the new routing.

The base layers now hold 57 groups of 16 spare cells for later changes in metal alone, one group within 200 um of every site of the array, one beside each lane's buffer entries and one beside the register port (plan, Release 1.3). A change that uses them alters only the block's metal and vias, so the chip's base masks and the block's LEF outline and pins stay as they are. The spare flops are clocked, reset and scanned like the registers around them, and the scan chains hold 5,316 flops in place of 5,202 (679, 660, 662, 660, 661, 660, 660 and 674). A tester's pattern set must be regenerated for the longer chains.

The free sites hold decap cells ahead of plain fill, about 3.77 nF between ``VDD`` and ``VSS`` by the cells' gate areas and the kit's oxide (an estimate; a simulation of the cells gives about three quarters of it). The chip's supply analysis may count it as on-block decoupling.

The mean clock arrivals of the view constraints moved with the new trees:

.. list-table::
   :header-rows: 1

   * - clock
     - release 1.3, slow / fast (ns)
     - release 1.2, slow / fast (ns)
   * - ``core_clk``
     - 1.742 / 0.752
     - 1.603 / 0.694
   * - ``cfg_clk``
     - 1.021 / 0.441
     - 1.020 / 0.445
   * - ``test_clk``
     - 2.409 / 0.978
     - 2.300 / 0.926

``make views`` lists 1,687 of 1,690 arcs at the slow corner and 1,678 at the fast one that moved by more than 1 ps against release 1.2's models (``build/views/log/model_changes_CORNER.rpt``, run 31). The largest moves:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - ports and arcs
     - moved
     - largest, slow
     - largest, fast
   * - clock to ``reg_rdata``
     - 64
     - +641.6 ps
     - +240.7 ps
   * - setup and hold of ``tm_ramp`` and ``tm_rev``
     - 52
     - -430.2 to +439.3 ps
     - -121.6 to +127.0 ps
   * - clock to ``dac0_out`` and ``dac1_out``
     - 128
     - +434.9 ps
     - +162.3 ps
   * - setup and hold of ``rx_data0`` to ``rx_data3`` and ``rx_ctrl0`` to ``rx_ctrl3``
     - 144
     - -364.4 to +412.5 ps
     - -143.2 to +163.9 ps
   * - setup and hold of ``mon_in``, clock to ``mon_out``
     - 1,023
     - -305.5 to +284.5 ps
     - -100.3 to +93.4 ps
   * - minimum period of the six clocks
     - 6
     - -76.1 to +101.1 ps
     - -27.2 to +27.4 ps

Every port still meets its budget of the specification at both corners in sign-off (run 31), and the models agree with flat timing as before: within 10 ps as written, and within 10 ps under the view constraints but for 24 arcs at the slow corner and 8 at the fast one within their allowance on the register port.

Changes in release 1.2
----------------------

Release 1.2 takes less power and keeps the function, ports, registers, outline, pins and pin order of release 1.1. ``make views`` compares the LEF's outline and pins and the pin order with those of release 1.1 (``reference/release_1_1``), and they are equal (run 27). The obstructions and the pins' antenna figures of the LEF follow the new routing.

The block takes 31.6 mW on the workload run at the typical corner, against 42.4 mW in release 1.1, and about 38.8 mW in steady operation at the workload's turn length (an estimate, against 51.5 mW). 71 clock gates, and 30 copies of them that the layout added by cluster, now stand before 3,262 of the 5,202 flops, against 1,558 behind 19 gates in release 1.1. A gated flop is clocked only in the cycles in which it takes data, and every gate is open while its domain's reset is asserted and in shift mode. The SRAMs' memory, write and read enables are high only in the cycles of an access.

The clock trees are new, with up to 8 sinks a leaf (6.3 on average for ``core_clk``, 4.5 in release 1.1), and each memory's clock pin joins a leaf of ungated registers, since its output register now stands behind a gate. The mean clock arrivals of the view constraints above moved with them (release 1.1: ``core_clk`` 1.541 and 0.653 ns, ``cfg_clk`` 1.088 and 0.445 ns, ``test_clk`` 2.317 and 0.894 ns), and so did nearly every arc of the models: ``make views`` lists 1,677 of 1,690 arcs at the slow corner and 1,679 at the fast one that moved by more than 1 ps against release 1.1's models (``build/views/log/model_changes_CORNER.rpt``, run 27). The largest moves:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - ports and arcs
     - moved
     - largest, slow
     - largest, fast
   * - setup of ``reg_req``
     - 2
     - +1,199.8 ps
     - +516.0 ps
   * - clock to ``reg_rdata``
     - 64
     - +669.7 ps
     - +315.3 ps
   * - setup and hold of ``rx_data0`` to ``rx_data3``
     - 128
     - -501.6 to +502.4 ps
     - -218.7 to +219.7 ps
   * - setup and hold of ``reg_addr`` and ``tm_ramp``
     - 112
     - -411.7 to +379.5 ps
     - -119.3 to +117.3 ps
   * - clock to ``mon_out`` and ``dac*_out``, setup and hold of ``mon_in``
     - 1,140
     - +260.2 ps
     - +115.1 ps
   * - minimum period of ``cfg_clk`` and ``rx_clk0``
     - 2
     - -558.7 ps
     - -272.4 ps

Every port still meets its budget of the specification at both corners in sign-off (run 27), and the models agree with flat timing as before: within 10 ps as written, and within 10 ps under the view constraints but for 28 arcs at the slow corner and 10 at the fast one within their allowance on the register port.

Changes in release 1.1
----------------------

Release 1.1 adds bits 11 to 8 of ``FLAGS`` (0x0006): a clipped output sample of channel c sets bit 8 + c, and a saturated filter result of channel c sets bit 10 + c. They are sticky, cleared by a write of one and by the core reset, like bits 7 to 0 (interface specification, Registers). Bits 15 to 12 still read zero. Software that clears all flags with a write of 0x00FF leaves the new bits set, and should write 0x0FFF.

No port, pin, outline or supply pin changed. ``make views`` compares the LEF of release 1.1 with that of release 1.0, written again from the release 1.0 layout, and they are equal (MD5 468e0119, run 20).

The models moved where the ECO loads the clock tree and where its wires pass. The new flops join eight ``core_clk`` leaves, and the new wires in the north pass near the register port and the root of ``cfg_clk``. ``make views`` writes the release 1.0 models again and lists every arc that moved by more than 1 ps (``build/views/log/model_changes_CORNER.rpt``, run 20). Other arcs are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - ports and arcs
     - moved, slow
     - largest, slow
     - moved, fast
     - largest, fast
   * - setup and hold of ``drive1_in``
     - 16
     - -15.6 ps
     - 16
     - -6.1 ps
   * - setup and hold of ``reg_addr``
     - 64
     - +15.0 ps
     - 4
     - +5.0 ps
   * - setup and hold of ``tm_ramp`` and ``tm_rev``
     - 8
     - -10.9 ps
     - 6
     - -4.0 ps
   * - clock to ``reg_rdata`` and ``reg_ack``
     - 68
     - +3.3 ps
     - 3
     - +1.1 ps
   * - setup and hold of ``reg_wdata``, ``reg_req``, ``reg_we``
     - 72
     - -2.6 ps
     - 0
     -
   * - setup and hold of ``mon_in`` and ``drive0_in``
     - 24
     - -1.9 ps
     - 0
     -
   * - every arc
     - 252 of 1,690
     -
     - 29 of 1,690
     -

The minimum periods and the agreement of the models with flat timing did not change in release 1.1.

