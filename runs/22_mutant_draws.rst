Mutant survivors in the lanes, filter, correction and interpolator
==================================================================

Seven draws of the head's RTL, the sign-off seed and ``--seed 1`` to ``6``, left sixteen survivors in the lane deskew, the slice sum, the filter, the interpolator and the correction. Each survivor was run from its draw's mutant netlist against the testbench and cases as they were changed. Eight are now caught by a bench run, six are proved to change nothing that a reader of the unit's outputs takes, and two stay, with the reasons below.

New checks
----------

The specification gained four rules in its register port and reset sections: the core takes an access at the third ``core_clk`` edge after the ``cfg_clk`` edge that first samples ``reg_req``, an access held over a core reset is taken within 32 cycles of its end, a write to the delay memory leaves on ``reg_rdata`` the written channel's half of the last word that the memory gave to a read, and no octet that a lane wrote before a restart is read after it. The bench has a new event that checks ``reg_rdata`` after a write. The cases gained:

- ``registers``: two delay memory writes at the end of the prologue, with the datapath idle, each checked against the half of the word read just before.
- ``turns``: a read of ``TURN_LENGTH`` five cycles after each marker of the alternating 25 and 26 slice turns. The model is given the window in which the core takes it, 16 cycles from the start of the access, where it still shows the turn before the boundary.
- ``registers``: a restart of all lanes with lanes 0 and 3 at the earliest launch phase and ``RELEASE`` moved to 20, the longest time that a lane holds its marker, then three ``STATUS`` reads that expect all four lanes aligned. The run is 8200 cycles long.
- ``advance``: a core reset with a write of ``LEAD`` = 32 held over it, the earliest marker that the write allows, a set with its weight in taps 16 to 23, and the turn's first four delay memory words read back. The delay line's slices from before the reset would reach those words. The run is 3200 cycles long.
- ``restarts``: four pairs of lane 0 restarts. The first leaves the lane's next marker in the last entry of its buffer, the second comes just after that marker and is released 8 to 5 cycles before a strobe, so that the read side, coming out of reset, passes the old marker inside the hold window. The model takes the release as a race, with the lane joining at that strobe or the next. The run is 11000 cycles long, with 12 more markers.

All eleven runs pass, in 1.85 s of Verilator time together. Coverage is 99.7% of lines and 99.6% of branches, as before.

.. list-table:: Survivors now caught, each failing on its check from rand-reset 0, 1 and 2 with seeds 1, 7 and 123, except the registers run from rand-reset 2 with seed 7, which fails before it (below)
   :header-rows: 1
   :widths: 8 34 12 46

   * - draw
     - change
     - run
     - failure
   * - 3: 12
     - ``turn_mem``: ``~write`` stuck at 1 in the read enable
     - registers
     - write of 3c5a to 4005 left 3c5a on reg_rdata, expected ffff
   * - 5: 16
     - ``turn_mem``: ``write`` stuck at 0 in ``~write``
     - registers
     - write of 3c5a to 4005 left 3c5a on reg_rdata, expected ffff
   * - 1: 98
     - ``turn_corr``: ``table_now`` stuck at 1 in the memory enable
     - registers
     - write of 3c5a to 4005 left 8001 on reg_rdata, expected ffff
   * - 5: 104
     - ``turn_corr``: the update condition of ``turn_length_q`` inverted
     - turns
     - read of 0009 at cycle 2549 gave 001a, expected 0019 (mask ffff)
   * - 5: 0
     - ``lane_deskew``: ``g_lane[3].write_binary_sync[1]`` stuck at 1
     - registers
     - read of 0005 at cycle 7879 gave 0017, expected 000f (mask ffef)
   * - 3: 21
     - ``lane_deskew``: ``g_lane[3].available`` stuck at 1
     - registers
     - read of 0005 at cycle 7879 gave 0017, expected 000f (mask ffef)
   * - 4: 104
     - ``lane_deskew``: lane 0's read pointer restarts at 8 instead of 0
     - restarts
     - cycle 10268: dac0_out is 15414, expected 15391 (correction on), drive 15530
   * - 4: 23
     - ``fir_group``: ``g_fir[1]`` ``delay_q`` never reset
     - advance
     - read of 4000 at cycle 2636 gave 0098, expected 0000 (mask ffff)

Proofs
------

``make mutant-proofs`` runs ``checks/mutant_proofs/prove.py`` on every file in ``checks/mutant_proofs/changes``. Each file names a unit and one change, an edit of a line or a flop whose reset is tied off, and the script makes the changed copy from the committed RTL. Both copies are read, the harness gives them the same inputs, asserts the reset in the first cycle and leaves it free afterwards, and compares every output in every later cycle. The proof runs in SymbiYosys with ABC's signal correspondence and PDR, within 300 s per change. Any result other than a proof fails the target.

The proofs rest on these assumptions:

- Each SRAM behaves as the kit's model with its BIST pins tied off: a read loads ``A_DOUT``, a write with ``A_REN`` high writes through, and ``A_DOUT`` holds otherwise. The stored word is a free value shared by both copies, which the harness checks that both copies write alike and address alike, and ``A_DOUT`` before the first read is a free constant, also shared.
- Every flop with a reset starts at zero, because the reset in the first cycle hides its start value. The flop whose reset is removed starts free.
- The shadow taps of ``tap_interp`` are compared only with ``shadow_write``, and the delay memory read data of ``turn_corr`` only with ``delay_ack``, because their only readers load them under those conditions. For the shadow taps this holds with ``scan_en`` low, as in functional operation, since their clock gate is open in every cycle otherwise.
- For a flop without reset, the outputs are compared only with the reset released, because every flop that reads them is held by the same reset. The reset synchronizer keeps the unit's reset asserted over at least one clock edge, which the cycle model gives as well.

.. list-table::
   :header-rows: 1
   :widths: 12 48 22 18

   * - draw
     - change
     - file
     - time
   * - 0: 20
     - ``u_tap_interp.offset_q`` never reset
     - ``tap_interp_offset_reset``
     - 52 s
   * - 6: 90
     - ``u_tap_interp.hold_q`` never reset
     - ``tap_interp_hold_reset``
     - 17 s
   * - 0: 106
     - ``u_lane_deskew.sample_start_q`` never reset
     - ``lane_deskew_sample_start_reset``
     - 1.4 s
   * - 4: 8
     - ``g_lane[1].u_write_sync.stage2_q`` never reset
     - ``sync_bits_stage2_reset``
     - 0.6 s
   * - 3: 7
     - ``u_slice_sum.slice_load_q`` never reset
     - ``slice_sum_slice_load_reset``
     - 0.6 s
   * - 5: 18
     - ``u_turn_corr.g_channel[0].clip_q`` never reset
     - ``turn_corr_clip_reset``
     - 5.3 s

The check was seen to fail on the changes that a port shows, kept in ``checks/mutant_proofs/visible``: the update condition of ``turn_length_q`` inverted and the three delay memory changes each gave a counterexample, and the target failed. The delay memory changes were first taken to be invisible, and their counterexamples, a write whose acknowledge carries the written word, led to the rule on ``reg_rdata``. Changes for the harness itself failed as well: ``hold_q`` loaded inverted, and ``slice_sum.sum_q`` and ``lane_deskew.offset_q`` without reset.

Survivors that stay
-------------------

.. list-table::
   :header-rows: 1
   :widths: 10 20 24 30 16

   * - draw
     - change
     - what a port would show
     - reason
     - proof or reasoning
   * - 4: 99
     - ``u_turn_corr.accept2_q`` inverted at its reader
     - nothing while markers come a lead apart
     - ``length_next_q`` and ``valid_next_q`` then follow the span in every cycle but one, and differ from the original only in the two cycles after a marker is taken and between a core reset and the first marker. Their readers act at a marker age of ``lead_q`` (at least 32), or at ``start_at_q`` + 1 to + 3 (at least 6 and at most ``lead_q`` - 4), and ``tap_interp`` takes the next marker only at an age of ``lead_q`` or more.
     - reasoning. The unit over all inputs is not equivalent (markers 5, and 32 with a lead of 64, cycles apart give counterexamples). With the two input rules of ``checks/mutant_proofs/unproved`` the proof was undecided after 300 s.
   * - 5: 28
     - lane 0's fill bit 0 stuck at 1
     - a skip at exactly eight entries
     - the read side sees the write pointer two cycles late and holds a marker at most 13 cycles, so it counts at most seven entries in specified operation, even at ``RELEASE`` = 20 with the earliest phase, which catches draw 5: 0. Eight entries need a lane clock faster than specified, after which the specification leaves the lane's alignment open.
     - reasoning

Mutant draws
------------

``signoff run signoff/blff.toml --only bench,coverage,mutants`` with each seed, before on the head and after on commit 05dbdf8:

.. list-table::
   :header-rows: 1

   * - draw
     - before, all and control
     - after, all and control
   * - sign-off seed
     - 29 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - 1
     - 29 of 30, 17 of 20
     - 29 of 30, 18 of 20
   * - 3
     - 26 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - 4
     - 25 of 30, 18 of 20
     - 26 of 30, 19 of 20
   * - 5
     - 24 of 30, 19 of 20
     - 26 of 30, 20 of 20
   * - 6
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

The survivors left in these draws outside the lanes, filter, correction and interpolator (clock muxes, reset synchronizers, the register port and file) are not addressed here. Sign-off still reports the proved flops as survivors where it draws them.

What failed or was not checked
------------------------------

- The ``registers`` run fails from ``+verilator+rand+reset+2 +verilator+seed+7`` on the mutant netlists, with no mutant on, at the prologue's ``FLAGS`` read (0c00 for 0000, both filter saturation bits), also with the cases as committed before this work. The RTL bench passes from that start. It was not investigated. From that start the new checks of that run are not reached, and from seeds 3, 11, 99 and 2024 with rand-reset 2 they fail as from the other starts.
- The proofs are of the unit, and the masks and the reset condition rest on the reading of the units that take its outputs, not on a proof of the block.
- ``mutant-proofs`` is not part of ``make ci``.
