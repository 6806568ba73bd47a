RTL mends of release 3.3
========================

Two faults were reported in the RTL of release 3.2, at 24 and 32 taps alike. Each test below was written from the interface specification and run on the RTL of release 3.2 (commit 539c8b3) before the mend and on commit acf1af6 after it.

Turn length after a grid move
-----------------------------

``turn_corr`` took a turn's length as the span between the FIR input edges of its two boundary slices divided by four. After a ``RELEASE`` write a slice can be one to three edges long, and the span then rounds one slice short. The same value set the read pass's length and the turn's validity. ``turn_corr`` now counts the slices of the open turn at ``slice_load`` and takes the length and validity from that count, predicted at the marker from the FIR input edges still to come on the grid in force, and taken again at the turn start. A read pass that started before the turn start takes the count there, which mends a second fault that the bench found: a write between the marker and the boundary slice that left a long slice gave the pass one word too many.

``tb/unit/turn_length_tb.sv`` runs ``blff`` at 24 and 32 taps with the lanes in reset, ``LEAD`` 64, ``ADVANCE`` 27 and markers 700 cycles apart. It writes ``RELEASE`` from 13 to each of 10 to 16 and back at each of the four edges of a slice, five writes between a marker and its boundary slice, the reported input (14 to 13, p = 3), a missing marker (350 slices), and turns of 256 and 257 slices with and without a grid move. The reference takes the FIR input edges from the filter's ``slice_load`` and places each boundary by the specification. It checks ``TURN_LENGTH`` and ``STATUS`` bit 4 after every boundary and each read pass at the delay memory's port (words 0 to L - 1, then word 0).

.. code-block:: text

   before  turn_length_tb_24: 317 passed, 71 failed   (the same at 32 taps)
           TURN_LENGTH one short 33, STATUS bit 4 set on a 257-slice turn 3,
           read pass one word short 29, read pass of a 257-slice turn 3, one word too many 3
   after   turn_length_tb_24: 388 passed, 0 failed
           turn_length_tb_32: 388 passed, 0 failed

.. code-block:: text

   FAIL at edge 40630: example, RELEASE 14 to 13, 0 edges into a slice: TURN_LENGTH reads 175
        after boundary 40550, expected 176 (176 slices, 3-edge slice at 39995)
   FAIL at edge 62704: pass from 41923 after a turn of 174 slices (5-edge slice at 41898):
        read word 174 at 42611 where word 0 was due

The three unit benches that drive ``turn_corr`` alone now drive ``slice_load`` and ``turn_start`` on their FIR grids, and pass (76,948, 1,490 and 33,645 checks).

The bench does not check the registers at exactly edge B + 1 (it reads them at B + 8 or later), ``TURN_OVERRUN``, ``TURN_OFFSET`` or the DAC output, turns with more than one grid move, or a write between the marker and the boundary slice that decides between 256 and 257 slices. It uses ``ADVANCE`` 27 and ``LEAD`` 64 only. A pass after a turn that is not valid must read nothing, which is stricter than the specification's zero words.

Register read across a core reset
---------------------------------

A read that the core completed in the edges before its memory side took the reset had its acknowledge cleared two cycles later. If the port's synchronizer had caught it, the core, released after a short reset, took the request again and reloaded its read data at about the ``cfg_clk`` edge at which the port copied them. ``reg_core``'s request synchronizer and acknowledge now take no core reset, so the acknowledge stays high and no access is taken, and the read data stay still, until the port has dropped its request.

``tb/unit/reg_reset_race_tb.sv`` runs ``blff`` at 24 taps. It writes ``LEAD`` and reads it while ``core_rst_n`` falls at 88 instants from two cycles before the take edge to eight after it, low for 3 to 8 core cycles, over 30 ``cfg_clk`` phases 0.25 ns apart (21,120 reads with a reset and 30 without). At every rise of ``reg_ack`` after a read it measures the time since the core's read data last changed, and fails below one ``cfg_clk`` period. It also checks the value (the value before the reset or the reset value) and that the read completes within 32 core cycles and four ``cfg_clk`` periods after the reset.

.. code-block:: text

   before  2761 of 21120 reads copied less than one cfg_clk period after a change, least 0.087 ns
           reg_reset_race_tb: 102989 passed, 2761 failed
   after   0 of 21120 reads, least 90.053 ns (90.053 ns without a reset)
           reg_reset_race_tb: 105750 passed, 0 failed

The failures lay with ``core_rst_n`` falling in the first to fourth cycle after the take edge, and none with a pulse of eight cycles. The simulation has no delays, so a mixed word never shows; the time to the copy is what fails. The bench reads one register only, and covers no table reads, writes, ``cfg_rst_n``, test mode or pulses shorter than three cycles.

Other checks
------------

Every unit bench (``make ci-units``), the locked testbench at 24 taps, at the 150 MHz grade and at 32 taps (``make ci-signoff``, 21 of 21 items each, with coverage and mutants at 24 taps passing) and the mutant proofs (6 of 6) pass on the mended RTL.
