Case set and bench of the 32-tap derivative
===========================================

The locked case generator takes most of its tap figures from the model's ``TAPS``. ``tests/taps32_cases.py`` imports the model, sets its ``TAPS`` to 32 and runs the generator with constants restated by pattern. With the two named in the plan, the markers of the ``registers`` run's rewrite trains and the probe of taps 24 and 31, the generator stopped on three more, each named by its message:

.. code-block:: text

   ValueError: registers: no marker left after the hold is cleared
   ValueError: registers: timeline too short (8872)
   turns: pulse at 1592 corrected at 1672.19

Each rewrite train writes every second tap, and a 200-cycle marker period takes two 64-cycle writes, so the trains need 8 and 11 markers at 32 taps (6 and 9 at 24). The four added periods make the ``registers`` run 800 cycles longer. The ``turns`` run zeroes the beam for 200 cycles ahead of its pulse trains, and the longer filter reaches further back, so the pulse was centred one cycle late. The first lead without error was one slice more than four cycles a tap: 236 cycles at 32 taps (204 at 24 taps, where the released 200 cycles let one LSB into the window and the 0.25-cycle tolerance takes it).

With those five the generator wrote a case set, and the locked testbench passed 11 of 12 runs on the derivative's RTL at 7.518 ns (``signoff run signoff/blff_taps32.toml --only design,bench``). The ``restarts`` run failed:

.. code-block:: text

   BENCH FAIL cycle 8924: dac0_out is 766, expected 725 (correction on), drive 766

Releases 5 and 6 of the run's eight all-lane releases around a strobe stand two multiframes (128 cycles) apart. At 32 taps each changes the corrected output over 131 cycles, 8,793 to 8,923 and 8,922 to 9,053, and the generator leaves out the cycles that each late outcome changes alone. With both late the output at cycle 8,924 is (766, 16,689), which neither outcome gives alone. With cycle 8,924 left out of a scratch copy of the cases the run passed, so the RTL agrees with the model. The generator does not stop on two releases whose windows meet, so the spacing was restated from the filter span (two multiframes at 24 taps, three at 32), and the run, whose last multiframe then ends at cycle 11,776, from 11,000 to 12,000 cycles. No other pair of release windows meets at 32 taps, and the ``registers`` run's collision windows meet as they do at 24 taps.

.. list-table::
   :header-rows: 1

   * - constant
     - at 24 taps
     - at 32 taps
   * - markers of the rewrite without the hold
     - 6
     - 8
   * - markers of the rewrite with the hold
     - 9
     - 11
   * - length of ``registers``
     - 8,200 cycles
     - 9,000 cycles
   * - beam zeroed ahead of the pulse trains
     - 200 cycles
     - 236 cycles
   * - spacing of the releases around a strobe
     - 2 multiframes
     - 3 multiframes
   * - length of ``restarts``
     - 11,000 cycles
     - 12,000 cycles
   * - probe of taps 24 and 31
     - 0
     - 0x555

At 24 taps the generator restates nothing and writes ``tests/cases`` byte for byte, 78 case files. ``make check-taps32-cases`` compares both sets and passed. Its fault target failed, as it must, on a copy of the locked generator with an access deadline of 65 cycles (15 files differ at both tap counts) and on a copy of the derivative's generator that expects zero from the probe (one file of the 32-tap set differs). CI runs both. The generator and cases landed in 33d6a4f, before the flow.

The locked testbench then passed all 12 runs on the derivative's copy of the RTL at 7.518 ns, 21 of 21 items. The swap latency stayed at 64 cycles at the shortest turn and the lane latency at 21 cycles in every run.

Mutants and coverage were drawn on the copy (``--only coverage,mutants``): 99.710% of lines and 99.645% of branches, and 29 of 30 mutants and 19 of 20 control mutants killed. The survivors, ``u_tap_interp.offset_q`` and ``u_lane_deskew.sample_start_q`` without reset, are two of the changes that ``make mutant-proofs`` proves equivalent. A proof elaborates its unit alone at the unit's own parameter defaults, so ``make taps32-mutant-proofs`` runs the eight proofs on a copy with ``TAPS`` = 32 in each unit that ``blff`` passes it to, and all eight were proved on the 32-tap units. The same target failed on the two changes of ``checks/mutant_proofs/visible``, which a port can show.
