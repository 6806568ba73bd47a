Function of release 1.4
=======================

The bit was written into the interface specification first (sections Registers and Correction). The model, the cases and the testbench were then patched from the specification alone, and the RTL patch came separately. Both patches are in ``eco/`` and ``make eco-sources`` applies them to a copy in ``build/eco/src``, so the head's locked files stay release 1.3's.

The patch to the testbench, cases and model
-------------------------------------------

``runs/33_locked_files.diff`` is the diff of the locked model, model tests, testbench and case generator against their patched copies (``diff -u`` of each file against ``build/eco/src``). It adds 226 lines and changes 6:

- The model gains ``TURN_OVERRUN`` (0x1000), set for every slice from k_n + 256 up to the slice before the next boundary, in the same window as the saturation flag of that slice (the slice's FIR input edge to 32 cycles later). It passes through the model's known-mask logic like the other flags, so clears, core resets and the start of each reset period are handled as for them. The known mask of bits 15 to 13 changes from 0xF000 to 0xE000, and two docstrings and the list of flag bits name the new bit.
- ``test_model.py`` gains nine tests of the bit. All 40 tests pass, and 8 of the 9 new ones fail against release 1.3's model.
- The testbench reads ``+cases=FOLDER``, and then takes its case and common files from that folder. The ECO configuration gives it in every run. Nothing in the bench is replaced.
- The ``turns`` run grows from 6,400 to 11,400 cycles and the ``flags`` run from 6,600 to 10,600. The case generator writes every committed hex file of the patch again exactly, which CI checks.

The hex files change only by appended lines, apart from the run lengths and counts in ``setup.hex`` and two expected values in ``registers/events.hex``:

.. list-table::
   :header-rows: 1

   * - case file
     - lines changed
     - lines added
   * - ``turns/events.hex``, ``turns/expect.hex``
     - 0, 0
     - 25, 5,000
   * - ``flags/events.hex``, ``flags/expect.hex``, ``beam.hex``, ``drive.hex``, ``gaps.hex``
     - 0
     - 26, 4,000, 4,000, 4,000, 1
   * - ``turns/setup.hex``, ``flags/setup.hex``
     - 2, 5
     - 
   * - ``registers/events.hex``
     - 2
     - 

The ``registers`` run's markers stop, so it overruns from cycle 6,885. Its read at 7,232, after a clear of 0x0FFF, now expects 0x1000, and its read at 6,880 leaves bit 12 unchecked, because the first event falls inside that read's window.

New sequences
-------------

Cycles are those of the case's timeline at which a read or write starts. Reads "just before" and "just after" an event are 64 cycles apart, the closest that the register port allows.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - run and turn
     - cycles
     - expected
   * - ``turns``, the existing 270-slice turn
     - 5321; 5564, 5628, 5692
     - 0 before the first overrun (event at 5341); 0x1000, clear of 0x1000, then 0
   * - ``turns``, a turn of 256 slices
     - 7544
     - 0, then ``TURN_LENGTH`` 256 and ``STATUS`` 0x1F
   * - ``turns``, a turn of 257 slices, one event at 8525
     - 8505, 8569; 8761, 8825
     - 0 and 0x1000; clear of 0x1FFF, then 0; ``TURN_LENGTH`` stays 256
   * - ``turns``, one lost marker (320 slices, overrun from 10193)
     - 9948; 10173, 10237; 10492 to 10620
     - 0 after the lost boundary; 0 and 0x1000; 0x1000 after the next boundary, clear, then 0
   * - ``flags``, after a core reset without a marker
     - 7318
     - 0, more than 256 slices after the reset
   * - ``flags``, an outage of eight turns (overrun 8765 to 9785)
     - 8745, 8809; clears at 8873, 9041, 9209, 9377
     - 0 and 0x1000; writes of 0x1000, 0x0FFF, 0xE000 and 0x1FFF, each read 104 cycles later as 0x1000
   * - ``flags``, after the outage
     - 9830; lane reset 9960 to 10008, reads 9970 and 10088; core reset 10260, read 10300
     - 0x1000; 0x1000 through the lane restart; 0 after the core reset

The 0xE000 write checks that bits 15 to 13 read zero while bit 12 is set. The read at 5321 is acknowledged close to the first event, and the bench's check that ``reg_rdata`` changes only when ``reg_ack`` rises shows that a read completed just before an overrun is read back unchanged (review row C1).

An event in exactly the cycle of a clear cannot be placed by the whole-block bench, whose writes land within a window of cycles. ``make unit-flags_overrun`` (``tb/unit/flags_overrun_tb.sv``, part of CI's unit tests) drives the patched register core alone, puts the event in the decode cycle of a ``FLAGS`` write of 0x1FFF and reads the bit set afterwards. It also checks clears of 0x0FFF and 0x1000, a read with an event in its own decode cycle, the read data held after the access, and the core reset, 9 checks in all.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - patched bench on the patched RTL (``--only design,bench`` on ``blff-eco``)
     - design 14 of 14, bench 21 of 21; all 12 runs in about 6 s of simulation, 25 s with the build
   * - locked bench on the head's RTL (``blff``)
     - 21 of 21
   * - coverage on ``blff-eco``
     - 99.7% of lines and 99.6% of branches; only the unreachable ``default`` of ``reg_core``'s state machine is left
   * - mutants on ``blff-eco``, sign-off seed and seeds 2, 3, 4
     - 28 of 30 in every draw, and 19, 20, 20, 19 of 20 in control logic
   * - ``make unit-flags_overrun``
     - FLAGS OVERRUN PASS, 9 checks

Only one drawn mutant fell in the new logic, in the draw of seed 4: the ``FLAGS`` address decode of the clear, caught by the ``restarts`` run. The survivors are all in release 1.3 logic (flops without reset in ``tap_interp``, ``fir_group``, ``sync_bits``, ``slice_sum`` and ``turn_mem``, a ``clock_mux`` pin, and ``accept2_q`` in ``turn_corr``), as in earlier draws. Since the draws seldom reach the new gates, the new logic was broken by hand on copies of the patched RTL, and the patched bench was run on each:

.. list-table::
   :header-rows: 1

   * - RTL broken
     - runs that fail
   * - event without ``!y_turn_start``
     - ``turns`` (the 256-slice turn reads 0x1000)
   * - clear of bit 12 ignored
     - ``turns``
   * - read of bit 12 stuck at 0
     - ``registers``, ``turns``, ``flags``
   * - bit 12 not sticky
     - ``turns``, ``flags``
   * - core reset keeps bit 12
     - ``flags``
   * - write counter reset to 256, so the bit sets before the first boundary
     - ``restarts``, ``registers``, ``turns``, ``saturation``, ``flags``, ``testmode``
   * - clear wins over an event in the same cycle
     - none of the 12 runs; ``make unit-flags_overrun-fault`` fails the unit test on it

What is not covered
-------------------

- The whole-block bench does not show an event in exactly the cycle of a clear. The unit test shows it on the patched RTL, and sign-off's ``equiv`` and ``rtl`` checks carry it to the changed netlist.
- The ``flags`` run alone does not catch a clear of bit 12 that is ignored, because its only clear after the outage is the core reset. The ``turns`` run catches it.
- The model leaves ``STATUS`` bit 4 unknown through an outage, as release 1.3's model does, so the bench does not check that the bit is kept there.
- The specification gives the bit's edge by that of the saturation flag of the same slice, so the model allows the same 32-cycle window.
