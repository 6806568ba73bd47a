Function of release 1.2
=======================

The RTL of release 1.2 (commits de06717, 81278a4 and e36b289, with the comparisons of commits 3a55ebd, bc19e94 and fa11c72) adds 71 clock gates and 9 enable flops to release 1.1 and changes nothing at the ports or registers. The locked testbench, its cases and the reference model are those of release 1.1. This record gives the checks of the function: the locked bench and coverage, the changed units against release 1.1, the unit tests of the gates' windows, the two-state start weakness T4, the mutant proofs and seven mutant draws with their survivors.

Locked testbench and coverage
-----------------------------

All twelve runs pass on the RTL and, in sign-off's gate-level runs, on the synthesized and the final netlists from three seeds and an all-ones start (24 of 24 items, run 27). Coverage is 99.71% of lines (689 of 691) and 99.65% of branches (282 of 283). The misses are ``rtl/reg_core.sv`` lines 156 and 157, as in release 1.1.

Changed units against release 1.1
---------------------------------

Each changed unit is compared with its release 1.1 version (commit 21a0b6c) from reset, in the equivalence checker's reset mode, with ``scan_en`` held low and each output masked by the cycles in which its reader takes it. The SRAMs are pin models that pass each access to a shared black box, so both sides read the same data and the accesses are compared in every cycle. ``make compares`` runs them:

.. list-table::
   :header-rows: 1
   :widths: 18 46 18 18

   * - unit
     - compared
     - verdict
     - time
   * - ``fir_sum``
     - ``y0``, ``y1`` while ``y_valid``; ``y_valid``, ``y_turn_start``, ``saturated`` always
     - equivalent
     - 13 s
   * - ``fir_group``
     - every output in every cycle
     - equivalent
     - up to 190 s
   * - ``turn_corr`` with the delay memory
     - DAC outputs, clip events, turn length and valid, ``delay_ack`` always; ``delay_rdata`` with ``delay_ack``
     - equivalent
     - 795 s
   * - ``lane_rx``
     - write pointer and overflow always; read data of every entry written since the last reset
     - equivalent
     - 55 s
   * - tap memory
     - ``rdata_q`` two cycles after each read
     - equivalent
     - 1 s
   * - ``tap_interp``, every gate open (``scan_en`` high)
     - every output; ``shadow_data`` with ``shadow_write``, ``tap_rdata`` with ``tap_ack``
     - equivalent
     - 29 s
   * - ``tap_interp``, gated, against itself with every gate open
     - the same outputs, the memory accesses, every register outside the blend pipeline, and each blend and memory output register in its window
     - equal (k-induction)
     - 54 s

The equivalence checker reads word-level cells only in its first design, so where both designs need them, each release is synthesized and proved equal to its own RTL first, and the two netlists are then compared. The reset term in the gates' enables needed ``clears: at_edge`` for ``turn_corr`` and ``race: hold`` for ``fir_group``, so the asynchronous reset's timing is not checked at unit level. ``lane_rx`` leaves out the entries not written since the last reset, where release 1.1 held older contents and release 1.2 holds the zero loaded in reset.

The last row took three tries. In functional mode the interpolator was compared with release 1.1 directly (no relation between the registers found after 770 and 845 s), with itself with the gates open in the equivalence checker (the same after 559 s), and in SymbiYosys by k-induction over two copies of the real unit with every input and the memory read data shared, at a depth of 20 cycles. That base case stalled at about step 30, where the first shadow write becomes reachable and two copies of each 13 x 6 blend multiplier are fed from different registers, and the induction at about step 20. The proof that closed asserts, besides the outputs, each blend register and each memory output register equal in the steps of the plan's table in which it holds its turn's value (``previous_q`` in steps 4 to 15, ``low_q`` 5 to 15, ``difference_q`` 5 to 13, ``blend_q`` 6 to 14, ``last_q`` 7 to 15, ``first_q`` and ``tap_rdata_q`` always, each ``rdata_q`` in steps 3 to 12 and at a table read), and the decoded controls consistent with ``step_q``. Every invariant is proved, none assumed. The gated copy's blend sum is taken from the open copy's where its three operands (``low_q``, ``difference_q``, ``fraction_q``) are equal in both, which changes no value but spares the solver two multipliers, and took the proof from 372 s to 54 s. The induction closes at 4 cycles. It fails with a counterexample from reset on the read gate one cycle late (step 5, 7 s), on the blend window starting one edge late (step 23, 89 s) and on it ending one edge early (step 45, 547 s); the last two come from a bounded run from reset of one turn with the table port idle and fixed data, because the induction does not give a trace. The gate is a latch model of the kit's cell, so the gate's timing is not covered, and the sum sharing rests on ``scaled`` depending on those three operands alone, which no check holds to.

Unit tests of the gates' windows
--------------------------------

The unit benches count the edges that each new gate passes against its planned window, over several turns with table traffic, resets and shift mode. ``make unit-NAME`` runs them, and CI runs all of them:

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - bench
     - checks passed
     - fails on
   * - ``tap_gates_tb``
     - 3,050
     - blend gate held open (14,970), window one edge wider at either end (252 each), one shorter (252), read gate held open (15,397), one cycle wider (274)
   * - ``fir_sum_gates_tb``
     - 7,850
     - every gate held open (4,134), a level one cycle wider (1,017), ``y_q`` one wider (338), reset term dropped, test enable tied low
   * - ``fir_group_gates_tb``
     - 3,486
     - release 1.1's ``fir_group`` (36, taps unknown through a reset that starts low), shadow gate held open (1,044), active gate one wider (10)
   * - ``turn_gates_tb``
     - 33,645
     - each gate held open (4,167 to 4,446), one cycle wider (977 to 1,390), read gate one cycle short after reset (4)
   * - ``lane_rx_gates_tb``
     - 16,816
     - entry gate held open (14,364), one wider (2,052), one early (4,104)
   * - ``fir_group_reset_tb``
     - 373
     - ``delay_q`` without reset (25)

Two-state start (T4)
--------------------

On release 1.1's RTL, ``+verilator+rand+reset+2 +verilator+seed+1 +test=registers`` gives ``BENCH FAIL read of 0006 at cycle 3950 gave 0c00, expected 0000``: the core's internal reset starts low, so there is no reset edge, and filter group 0's active taps keep their start value (``47b292b0e3926d3913acb2ab``, as in run 22) behind their closed gate. On release 1.2's RTL the same start gives ``BENCH PASS`` and the taps are zero when the reset ends. The twelve runs from three start modes and five seeds passed 180 of 180.

Mutant proofs
-------------

``make mutant-proofs`` now runs in the equivalence checker, and SymbiYosys only for ``offset_q`` without reset, on which the checker gave no answer once the blend gates were in (``INCONCLUSIVE (exit 2)`` after 276 s and after 556 s). Seven changes are proved, the six of run 22 and ``first_q`` inverted at its flop (158 s). The check fails, as it must, on the four changes of run 22 that a port shows and on five new ones. The whole target takes about four minutes.

Mutant draws
------------

Sign-off's draw (run 27) and seeds 1 to 6 (``signoff run signoff/blff.toml --only bench,coverage,mutants --seed N``, each with its own output folder) were drawn on the release 1.2 RTL, with the bars of 85% of all mutants and of the control group:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - seed
     - all
     - control
     - survivors
   * - sign-off
     - 29 of 30
     - 19 of 20
     - 29, 109
   * - 1
     - 28 of 30
     - 17 of 20
     - 9, 11, 100, 104, 105
   * - 2
     - 28 of 30
     - 20 of 20
     - 14, 32
   * - 3
     - 28 of 30
     - 20 of 20
     - 7, 16
   * - 4
     - 28 of 30
     - 19 of 20
     - 10, 23, 101
   * - 5
     - 27 of 30
     - 20 of 20
     - 16, 17, 25
   * - 6
     - 28 of 30
     - 19 of 20
     - 10, 26, 98

Every draw meets both bars. Each survivor was applied by hand to a copy of the RTL and run through the unit bench or proof named:

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - draw
     - change
     - caught, proved or argued
   * - 1:9, 1:105, 6:10
     - the delay memory's read gate held open (its reset term stuck at 1 or inverted)
     - ``turn_gates_tb``: ``rdata_q gate passed 1 edges, planned 0``, 4,446 failed
   * - 1:11
     - test enable of the hold gate stuck at 1
     - ``turn_gates_tb``: ``hold_q gate passed 1 edges, planned 0``, 4,242 failed
   * - 1:100
     - blend window stuck open
     - ``tap_gates_tb``: ``blend gate 0 passed edge 8``, 14,964 failed
   * - 6:98
     - a lane entry's gate closed in reset
     - ``lane_rx_gates_tb``: ``entry 3: gate passed 0 edges, planned 1``, 50 failed
   * - 2:14
     - ``read_issued_q`` without reset
     - ``turn_gates_tb``: ``read data 0000 after a write, last word read 73359554``, 4 failed. A delay-memory write first after a core reset shows it at ``reg_rdata``, which the locked bench does not do
   * - 4:23
     - ``delay_q`` without reset
     - ``fir_group_reset_tb``: ``slice_out fd41, expected 0000`` after the shortest core reset of two edges, 25 failed
   * - 2:32
     - ``first_q[1]`` bit 11 inverted at its flop
     - proved equivalent: the inverted bit also feeds the flop's hold path, and the reader takes it three gated edges after each load. Inverted at its reader it fails ten of twelve runs, and that proof fails
   * - 0:109, 3:7, 4:10, 5:17
     - ``sample_start_q``, ``slice_load_q``, a write pointer synchronizer stage, ``clip_q``, each without reset
     - proved, as in run 22
   * - 0:29, 6:26
     - ``active_q`` without reset
     - argued: the gate is open in reset and ``shadow_q`` clears asynchronously, so the first reset edge loads zeros. ``fir_group`` is not a unit of the proof script
   * - 3:16, 5:16
     - lane 0's test clock inverted or stuck at 1 at its mux
     - argued: with ``test_mode`` low the pin is not passed, and in test mode the lanes' samples carry no meaning (interface specification, Test mode). A return to functional operation without a lane restart is not checked
   * - 1:104, 4:101, 5:25
     - ``take`` inverted, ``accept2_q`` inverted, lane 0's ``fill[0]`` stuck at 1
     - as in run 22, the lines they rest on are unchanged; ``accept2_q`` stays undecided

Not run: a proof for ``active_q`` without reset, and the block's DAC outputs after a two-edge core reset.
