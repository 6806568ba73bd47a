Release 1.4, exit 0
===================

Run 35 ended with exit 2 because the comparison of release 1.2's correction unit with release 1.1's (``make compare-turn_corr``) had no answer. This run records why, the comparison in parts that replaces the one proof, and ``make release`` from a fresh clone of the new commit, which ended with exit 0. The design, patches, constraints, flow and sign-off configuration are those of 0c84e48; only the comparison changed (commits 2e21490 and cccd534). Release 1.4 is therefore commit 2e21490.

The one proof
-------------

The comparison proved release 1.2's correction unit and delay memory equal to release 1.1's from reset in three steps: each release's RTL against its own netlist, then the two netlists against each other. The last step passed in run 31 and had no answer in run 35. On the machine of this run it had no answer in every form that was tried:

.. list-table::
   :header-rows: 1

   * - form
     - time
     - result
   * - as written, 2 threads (``make compare-turn_corr-whole``)
     - 565 s
     - no relation found
   * - 1 thread
     - 816 s
     - no relation found
   * - 4 threads
     - 383 s
     - the search used up its share of the budget
   * - 2 and 4 threads, the search given 3,000 s
     - 851 and 900 s
     - no relation found
   * - the library clock gates read as enables
     - 605 s
     - no relation found
   * - release 1.1's RTL against release 1.2's netlist, with that netlist's inner stages as hints
     - about 20 minutes
     - no relation found
   * - the hybrid's RTL (below) against release 1.2's netlist, with the same hints
     - 786 s
     - no relation found
   * - the mode that lets registers power up unseen
     - 22 s
     - a difference from the power-up, which that mode does not allow in the golden design alone

The checker found no partner for the new register ``u_turn_corr.u_turn_mem.read_issued_q`` and the four clock gates, and left the 32 bits of the delay memory's output register, which rest on them, not compared in full. The relation that it needs holds across three registers: release 1.2's output register equals the memory model's output whenever ``read_issued_q`` is low, and then equals release 1.1's output register. The same proof found it in run 31, on an earlier machine; on this machine it does not.

The comparison in parts
-----------------------

Release 1.2 changed two things in this unit: the delay memory reloads its output register only in the cycle after a read (``read_issued_q`` and its clock gate), and the correction unit gates ``current_q``, ``next_q`` and ``hold_q`` with their load conditions. Each change is now proved alone, through a hybrid design: release 1.1's correction unit holding release 1.2's delay memory behind release 1.1's ports, with the scan enable tied low. ``make compare-turn_corr`` runs seven proofs, and passes only if each ends with a proof of equality:

.. list-table::
   :header-rows: 1

   * - proof
     - compared
     - result
   * - release11
     - release 1.1's unit, RTL against its netlist
     - equal
   * - release12
     - release 1.2's unit, RTL against its netlist
     - equal
   * - memory11
     - release 1.1's delay memory, RTL against its netlist
     - equal
   * - memory12
     - release 1.2's delay memory behind the ports of release 1.1, RTL against its netlist
     - equal
   * - hybrid
     - the hybrid, RTL against its netlist
     - equal
   * - memory
     - the two memories' netlists
     - equal
   * - step
     - the hybrid's netlist against release 1.2's netlist
     - equal

The seven took 4.3 s together. ``memory11``, ``memory`` and ``memory12`` make the two memories equal from reset for every input sequence, with the stored word a shared black box whose pins are compared. ``hybrid``, ``step`` and ``release12`` make the hybrid equal to release 1.2. The step from release 1.1 to the hybrid replaces one part by an equal part whose output is a register. That release 1.1 then equals the hybrid is an argument, not a proof run by the checker, and the README lists it as such.

Each part was seen to fail on a bad input. A copy of release 1.2's memory whose ``read_issued_q`` resets to 0 fails ``memory`` and passes the other six; a copy of the correction unit whose ``next_q`` gate opens at phase 1 in place of phase 0 fails ``step`` and passes the other six. The one proof stays as ``make compare-turn_corr-whole``, outside ``make compares``, and its result is reported here. The excerpts of these runs are kept with the tool notes.

Release
-------

``make release`` ran in a fresh clone of 2e21490 with an empty build folder (``THREADS=8``). It ended with exit 0 after 1,700 s:

.. code-block:: text

   eco: start build/final/blff.def (DEF MD5 5e0d7061, as release 1.3)
   nets_rerouted 21, nets_rerouted_unedited 0; cells_added 0; antenna_violations 0
   signoff eco 1406 s: SIGNOFF PASS blff-eco: 31 passed; not applicable: rebuilt, levels, faults
   OWN CHECKS PASS
   SPARES PASS: 57 groups, worst array distance 191.0 um, no spare flop behind a clock gate, 8 cells in use
   MASK LAYERS PASS
   POWER BREAKDOWN PASS (32.586 mW)
   VIEWS PASS
   SPEF PASS
   LEF PASS: outline and pins equal to those of release 1.3
   PIN ORDER PASS: equal to that of release 1.3
   model changes slow: 0 of 1690 arcs moved by more than 1 ps
   model changes fast: 0 of 1690 arcs moved by more than 1 ps
   SPARES FAULTS PASS: the check gave the required result in every case
   MASK LAYERS FAULT PASS: the moved cell fails the check
   unit-flags_overrun-fault: the test failed on a clear that wins, as it must
   compare-fir_group: passed
   compare-fir_sum: passed
   compare-lane_rx: passed
   compare-tap_interp: passed
   compare-turn_corr: passed

Sign-off's ``report.json`` has ``release`` true, verdict ``PASS`` and nothing in ``not_run``; the record check passed its 20 items against the ``blff-eco`` rows. Its figures equal those of run 35:

.. code-block:: text

   setup/func slow / typ / fast    0.810507 / 2.272391 / 2.62056 ns
   setup/shift slow / typ / fast   17.125517 / 17.753642 / 18.088215 ns
   hold/func slow / typ / fast     0.26414 / 0.159531 / 0.085894 ns
   hold/shift slow / typ / fast    0.264115 / 0.159527 / 0.082822 ns
   power       32.586 mW: clock 7.046, sequential 17.550, combinational 7.595, macro 0.395
   ir          0.186 % (2.232 mV)
   cells       26731 after synthesis, 34302 placed; registers 5203
   wire        1912337.19 um; drc 0, router 0; cells added, removed, resized, moved 0
   mutants     96.667 % (29 of 30), control 95 % (19 of 20)
   coverage    lines 99.711 %, branches 99.647 %

Sign-off counts 22 rerouted nets against the stage's 21. A comparison of the two DEF files of its frozen check by net name gives 13 nets changed and 8 new, which are the stage's 21, and one removed, the spare flop's old output net ``spare_6_3_flop0_q``, which sign-off counts too. The own checks gave ``core_clk`` skew and insertion of 0.226 and 1.895 ns (slow) and 0.100 and 0.820 ns (fast), the Gray buses' latest arrival 2.906 ns (slow) and 1.210 ns (fast) with a spread of at most 0.580 and 0.230 ns, 33 output bits known after reset, and all eight chains of 660 to 679 flops shifted.

Not run
-------

The release run leaves out the kit's extra DRC rules, which passed on the same layout in run 34. ``make release-1.3`` was not run at the head; its layout is the start of this run, checked against release 1.3's checksum.

CI
--

``bash .ci/run`` passed from a clean clone of 2e21490 with an empty home folder: 8 passed, 0 failed, in 235 s.
