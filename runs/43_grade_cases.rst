Case set and bench of the 150 MHz grade
=======================================

The locked case generator states the register port's timing in core cycles: an access must end 64 cycles after it starts (``DONE``), and a read that finds the port idle is taken within 16 cycles (``READ_TAKEN``). The handshake is paced by ``cfg_clk``, so at 6.65 ns these windows are 11.5% shorter in time than the generator meant. ``tests/grade_cases.py`` runs the generator unchanged but for the constants it names, each restated from its time at 7.518 ns and rounded up to whole cycles of the grade's period.

With only ``DONE`` and ``READ_TAKEN`` restated (73 and 19 cycles), the generator stopped three times, and each stop named the next constant:

.. code-block:: text

   blff_model.Ambiguous: write of 0x0002 in cycles 1934 to 2006 meets cycle 2005
   ValueError: resets: timeline too short (5455)
   ValueError: advance: timeline too short (3249)

The swap run starts each ``LEAD`` write 70 cycles (``DONE`` and six) before the next marker, so a window of 73 cycles reached the marker and left the setting ambiguous. The resets and advance runs ended before their accesses, now 73 cycles each, were done. The swap run's lead and the two runs' lengths are restated by the same rule:

.. list-table::
   :header-rows: 1

   * - constant
     - at 7.518 ns
     - time
     - at 6.65 ns
   * - ``DONE``
     - 64 cycles
     - 481.152 ns
     - 73 cycles
   * - ``READ_TAKEN``
     - 16 cycles
     - 120.288 ns
     - 19 cycles
   * - swap run, ``LEAD`` write ahead of the marker
     - 70 cycles
     - 526.260 ns
     - 80 cycles
   * - resets run length
     - 5,400 cycles
     - 40,597.2 ns
     - 6,105 cycles
   * - advance run length
     - 3,200 cycles
     - 24,057.6 ns
     - 3,618 cycles

At 7.518 ns the grade's generator writes ``tests/cases`` byte for byte, 78 case files. ``make check-grade-cases`` compares both sets and passed. Its fault target failed, as it must, on a copy of the generator with an access deadline of 65 cycles (the released cases differ) and on a copy of the grade's generator that rounds down (the grade's cases differ). CI runs both. The generator and the cases landed in 368b481, before the flow of the grade.

The locked testbench then ran at 6.65 ns with ``+cases=tests/cases_fast/`` on the head's RTL (``signoff run signoff/blff_fast.toml --only design,bench``): 12 runs of 12 passed, 21 of 21 items, the test mode run among them. The run applied 6.65 ns to ``core_clk`` and 13.3 ns to each lane clock. The swap latency stayed at 64 cycles at the shortest turn and the lane latency at 21 cycles in every run, as at 7.518 ns.

The locked cases also passed all 12 runs at 6.65 ns on the RTL in a separate run, so no access of these runs came near the 64-cycle deadline at the faster clock. The grade's cases are kept all the same, because the deadline is a time of the handshake, and they are the case set that the grade is signed off with.
