Mutant survivors over seven draws
=================================

Sign-off draws 30 mutants over all modules and 20 in control logic, and a mutant is caught when a bench run fails or hangs. The bench was run against seven draws of the RTL of release 1.1: the sign-off seed and ``--seed 1`` to ``6``, each with ``signoff run signoff/blff.toml --only bench,coverage,mutants --seed N`` and its own output folder. The draws before the new tests ran on commit ba58dc1 (seed 6 in run 19, on the same RTL and bench), and the draws after them on commit 25d055b. The RTL did not change, and neither did the draws, which come from the RTL's text.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - draw
     - before, all and control
     - after, all and control
     - survivors after
   * - sign-off seed
     - 30 of 30, 18 of 20
     - 30 of 30, 19 of 20
     - 106 (proved)
   * - 1
     - 29 of 30, 17 of 20
     - 30 of 30, 19 of 20
     - 101 (reasoning)
   * - 2
     - 30 of 30, 19 of 20
     - 30 of 30, 20 of 20
     - none
   * - 3
     - 26 of 30, 19 of 20
     - 29 of 30, 20 of 20
     - 7 (proved)
   * - 4
     - 25 of 30, 18 of 20
     - 29 of 30, 19 of 20
     - 8 (proved), 99 (reasoning)
   * - 5
     - 24 of 30, 19 of 20
     - 28 of 30, 20 of 20
     - 18 (proved), 28 (reasoning)
   * - 6
     - 28 of 30, 19 of 20
     - 30 of 30, 20 of 20
     - none

Every draw now meets both bars (26 of 30 and 14 of 20), where draws 4 and 5 missed the first before. Of the 30 survivors before (29 in the draws here and mutant 20 of the sign-off seed, which survived in run 20), 21 are caught by a bench run, six are proved equivalent by the project's own proofs, and three stay on reasoning. Sign-off still counts the proved ones as survivors where it draws them, since its own proof of them does not finish. Coverage stays at 99.7% of lines and 99.6% of branches, and the twelve runs take 2.0 s of Verilator time together.

New rules and checks
--------------------

Each rule went into the interface specification first and is true of the RTL as it stands. In the order of the specification:

- ``test_clk`` can be stopped in functional operation. It is stopped in every run except ``workload``, whose clocks and stimulus are unchanged, so that a clock mux stuck on ``test_clk`` hangs the register port.
- The register port's handshake has a table of phases, each fixed to a ``cfg_clk`` edge: the request is accepted and its address and data taken at one edge, later changes of them do not alter the access, ``reg_rdata`` changes only at the edge at which ``reg_ack`` rises, ``reg_ack`` stays high while ``reg_req`` is high and falls at the first edge that samples it low, and the port is ready again at an exact edge. The master in the timeline holds ``reg_req`` one to three cycles longer at random, and a monitor checks ``reg_rdata`` at every edge.
- The core takes an access at the third ``core_clk`` edge after the accepting ``cfg_clk`` edge, and an access held over a core reset is taken within 32 cycles of its end. A write to the delay memory leaves the written channel's half of the last word read on ``reg_rdata``, because the memory does not read during a write.
- After a core reset the DAC outputs stay zero up to edge R + 4 and carry the drive sampled at R + 2 from then on, R being the first edge after ``core_rst_n`` rises. The bench checks that edge in every run, where it skipped nine cycles before.
- A lane restart clears the lane's ``STATUS`` bit, sets none of its flags, and reads no octet written before it. The model no longer leaves those flags unknown.
- An access whose request is lost in a register port reset is carried out but never acknowledged, also to a request that reaches the core before it completes, and the reset may be shorter than a ``cfg_clk`` period.
- A new section on test mode: every domain runs from ``test_clk``, the resets have no effect, the DAC and monitor timing is as in functional operation, and the register port keeps its phases.

The bench gained a twelfth run, ``testmode``. With ``test_clk`` stopped it restarts each lane alone and reads ``FLAGS`` and ``STATUS``, then probes the lost access: a tap read enters the core as the interpolator's reads begin, a register port reset of 18 ns drops its request, and the master asks for ``ID`` with ``reg_req`` held. That sequence shows the fault only where the accepting ``cfg_clk`` edge follows a ``core_clk`` edge by less than 0.29 ns, so the run waits for such an edge. The run then stops the functional clocks, raises ``test_mode`` and, for 200 ``test_clk`` cycles, checks the DAC and monitor outputs at each edge and makes eight register accesses, each with other values put on the address and data right after the accepting edge, and one with both resets held low. The ``registers``, ``turns``, ``advance`` and ``restarts`` cases gained the sequences for the datapath survivors (below), and the other runs are as before.

Survivors caught
----------------

Each catch was seen in the mutant's own run log, and each holds from the starts ``+verilator+rand+reset+0``, ``1`` and ``2`` with three seeds (1, 5 and 9, or 1, 7 and 123). One start fails the ``registers`` run before its checks, also with no mutant (last section).

.. list-table::
   :header-rows: 1
   :widths: 8 24 24 10 34

   * - draw
     - change
     - what a port shows
     - run
     - failure
   * - 1: 12
     - core clock mux input inverted (core on the falling ``test_clk`` edge in test mode)
     - the DAC changes half a cycle off in test mode
     - testmode
     - test mode: DAC outputs e9e6 f2fe at test edge 4, expected b9e679f1
   * - 5: 12
     - core clock mux test input stuck at 1
     - the DAC stands still in test mode
     - testmode
     - test mode: DAC outputs 1a5e 3b27 at test edge 4, expected b9e679f1
   * - 4: 12
     - register port clock mux select stuck at test mode
     - the register port stops while ``test_clk`` is stopped
     - ten runs
     - access to 0005 ( read) not acknowledged by cycle 204
   * - 3: 2
     - ``u_core_reset_sync.stage1_q`` never reset, so the core leaves reset an edge early
     - the DAC carries the drive one edge early after a core reset
     - all runs
     - DAC outputs 1ed8 fe81 at edge R + 3 after the core reset, expected zero
   * - 5: 14
     - lane 1's reset synchronizer output stuck at 1, so its read side is never reset
     - a misalignment flag after the lane restarts
     - testmode
     - read of 0006 at cycle 587 gave 0020, expected 0000 (mask ffff)
   * - 6: 12
     - lane 2's reset synchronizer ``stage2_q`` stuck at 1
     - a misalignment flag after the lane restarts
     - testmode
     - read of 0006 at cycle 842 gave 0040, expected 0000 (mask ffff)
   * - 0: 104
     - ``u_reg_port.take`` stuck at 1 at the held address and data
     - an address changed after the accepting edge reaches the core in test mode
     - testmode
     - read of 0000 gave 0018, expected b1ff
   * - 1: 96
     - ``request_q`` stuck at 1 in the acknowledge condition of the port
     - ``reg_ack`` stays high after ``reg_req`` falls
     - eleven runs
     - reg_ack still high at the first edge with reg_req low, access to 2500
   * - 4: 11
     - ``acknowledge`` stuck at 1 in the load condition of ``reg_rdata_q``
     - ``reg_rdata`` changes before ``reg_ack`` rises
     - all runs
     - reg_rdata changed from ffff to 0000 with reg_ack 0 before and 0 after
   * - 6: 10
     - ``reg_ack_q && !reg_req`` stuck at 1, a one-cycle acknowledge
     - ``reg_ack`` falls while ``reg_req`` is still high
     - timeline runs
     - reg_ack fell with reg_req still high, access to 2500
   * - 2: 90, 3: 96, 4: 31
     - ``!aborted_q`` stuck at 1 in ``ack_q``, and ``aborted_q`` never set (two places)
     - a request accepted after the reset gets the lost read's acknowledge and data
     - testmode
     - read of 0000 after a lost tap read gave 0123, expected b1ff
   * - 3: 12, 5: 16
     - delay memory read enable high during a write
     - the write leaves the written word on ``reg_rdata``
     - registers
     - write of 3c5a to 4005 left 3c5a on reg_rdata, expected ffff
   * - 1: 98
     - ``table_now`` stuck at 1 in the delay memory enable
     - a delay memory write leaves another word on ``reg_rdata``
     - registers
     - write of 3c5a to 4005 left 8001 on reg_rdata, expected ffff
   * - 5: 104
     - update condition of ``turn_length_q`` inverted
     - ``TURN_LENGTH`` changes before the boundary
     - turns
     - read of 0009 at cycle 2549 gave 001a, expected 0019 (mask ffff)
   * - 5: 0, 3: 21
     - lane 3's ``write_binary_sync[1]`` stuck at 1, lane 3's ``available`` stuck at 1
     - lane 3 fails to join at ``RELEASE`` = 20
     - registers
     - read of 0005 at cycle 7879 gave 0017, expected 000f (mask ffef)
   * - 4: 104
     - lane 0's read pointer restarts at 8
     - lane 0 reads an old octet after a restart, and the correction is wrong
     - restarts
     - cycle 10268: dac0_out is 15414, expected 15391 (correction on), drive 15530
   * - 4: 23
     - ``g_fir[1].u_fir_group.delay_q`` never reset
     - the delay line carries slices from before a core reset into the first turn
     - advance
     - read of 4000 at cycle 2636 gave 0098, expected 0000 (mask ffff)

The datapath sequences: two delay memory writes at the end of the ``registers`` prologue, each checked against the half of the word read before it; a ``TURN_LENGTH`` read five cycles after each marker of alternating 25 and 26 slice turns, where the core still shows the turn before the boundary; a restart of all lanes with lanes 0 and 3 at the earliest launch phase and ``RELEASE`` at 20, after which ``STATUS`` must show all four aligned; a core reset with ``LEAD`` = 32 held over it, the earliest marker that allows, a set weighted in taps 16 to 23 and the turn's first delay memory words read back; and four pairs of lane 0 restarts, the second of each released 8 to 5 cycles before a strobe, so that the read side passes the old marker in its hold window.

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
   * - 1: 101
     - ``u_reg_core.take`` inverted at the load of ``command_wdata_q``
     - nothing
     - The register loads the port's held data in every cycle but the take, and that data changes only when the port takes a new request while the core still holds the old access, which needs a register port reset. With the shortest reset the new take comes 120 ns after the old one, and the latest table write is issued 105 to 113 ns after it, so the write has used its own data. Test mode, where the clocks are equal, has no resets.
     - reasoning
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

Draws 0: 106, 3: 7, 4: 8 and 5: 18 are the proved changes above. The draws also set aside, by sign-off's own rule and without proof, mutants that change only an SRAM's idle pins, unused reads or scan mode (0: 13 and 20, 1: 25 and 29, 3: 10 and 14, 6: 7), as before the new tests.

Verdict of mutant 20
--------------------

Mutant 20 of the sign-off seed (``u_tap_interp.offset_q`` without its reset) was set aside in run 19 and survived in run 20, and run 20's record gave the start state as the cause. No bench run catches it in either. It is set aside when sign-off's analysis of it finishes within its time and stays a survivor when it does not, which happened in run 20, with ten jobs beside it. Both draws of that seed here set it aside. ``offset_q`` is loaded with every accepted marker before ``turn_start`` reads it, and ``make mutant-proofs`` proves the change equivalent at the unit's outputs in 54 s, so the verdict no longer rests on sign-off's time.

What failed or was not checked
------------------------------

- The ``registers`` run fails from the two-state starts ``+verilator+rand+reset+2`` with ``+verilator+seed+1`` (on the RTL) and ``+verilator+seed+7`` (on the mutant netlists), with no mutant on and with the bench as it was before this work: ``read of 0006 at cycle 3950 gave 0c00, expected 0000``. From that start the core's internal reset, the output of its reset synchronizer, starts low and never falls, and a two-state simulator applies an asynchronous reset only at its edge. The active taps behind their closed clock gate then keep their start values through the reset (``47b292b0e3926d3913acb2ab`` in group 0), and the filter saturates. The register file's settings gate opens in reset for this reason, and the filter groups' gates do not. In the hardware the reset acts by level, the four-state reset check passes, and sign-off's bench and gate runs do not draw such a start, so this is a weakness of the two-state runs, listed here. A bench cannot mend it without reaching inside the block, which the bench rules forbid, and the RTL is not changed in this work. It was seen from 1 of 180 starts of the RTL bench (twelve runs, three start modes, five seeds each) and from one start of the mutant netlists.
- Three phase rules are checked only in part: the port's readiness at the third edge after a reset in functional operation cannot be told apart at the ports, the test-mode readiness at the sixth edge is checked with two edges to spare, and the clearing of ``STATUS`` at a restart is checked within the model's slack.
- The first version of the held request also ran in the register prologue, which moved the timing of an earlier catch (draw 3: 0, ``pass_valid_q`` without reset) and lost it. The hold is now limited to the timeline, and that mutant is caught again.
- The lost-access probe rests on zero-delay timing in the simulator. It catches the three ``aborted_q`` mutants from every start tried, and the original is correct at every phase of the sweep, but the window is 0.29 ns wide.
- The proofs are of units, with the assumptions above. Gate-level runs of the new bench are in the sign-off of run 23.
