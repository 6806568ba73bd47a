Design review
=============

The plan was reviewed against the requirements before design work started, by reading concrete cases through it: budgets, the floorplan, clocking, resets and the design's own hazards. Every finding below was shown with a failing case and fixed in the plan. A second reading of the plan, made later, added S1 to S5, which are also fixed in the specification. The last column names the bench run (``+test=NAME`` of ``blff_tb``) or the flow step that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 30 23

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - The lane latency items added to 32 cycles against 28. With an 8-cycle release window the earliest lane held its marker for 15 cycles, so the buffer was full at release and the writer, which sees the read pointer late, flagged overflow on every write.
     - Skew tolerance of one ``rx_clk`` period, release window of 5 cycles, 21 cycles in all. Misalignment is checked on the read side at the release slot.
     - ``restarts`` (worst skew, both phase extremes, no overflow flag, latency figure)
   * - R2
     - serious
     - A reset of one lane cleared its write pointer while the core kept reading, so the lane came back two entries off and the latency depended on the restart length.
     - Each lane reset clears that lane's read side in the core, and the core reset holds every write pointer. A restarted lane rejoins at a release slot.
     - ``restarts``, ``resets``
   * - R3
     - serious
     - With a turn of 401 samples the boundary fell 0 to 3 samples into its slice, and a word written in one turn landed up to 3 samples late in the next.
     - The read pass of each turn starts at its own boundary less the advance, so its interpolation phase follows the boundary.
     - ``turns`` (non-integer turn length)
   * - R4
     - serious
     - Reading a word one turn after writing it added the block's own 28 to 41 cycles, so the correction reached a later bunch.
     - Separate write and read counters. The read pass starts ``ADVANCE`` cycles before the boundary.
     - ``turns`` (single-slice pulse lands on the same bunch one turn later)
   * - R5
     - serious
     - After a core reset the first turn subtracted power-up memory contents, and a missed marker let the address wrap.
     - Zero correction until a complete valid turn exists, beyond the last turn's length, and after a turn of more than 256 slices. ``CORR_EN`` is cleared by reset.
     - ``resets``, ``turns`` (alternating 25 and 26 slices, missing marker)
   * - R6
     - serious
     - Shifting a zero into a reset synchronizer's second stage reset a domain in the middle of a scan shift.
     - Reset synchronizer outputs are held inactive in ``test_mode``, and shift mode holds every reset pin inactive.
     - scan shift simulation through every chain
   * - R7
     - serious
     - A register port reset 2 ns before the core captured a write cleared the held address and data, and the core wrote a wrong value.
     - Held address, write data and read data have no reset. A taken transfer completes, and none is taken while either side is in reset.
     - ``resets`` (cfg reset and core reset alone in a write and a read, access in the first cycle after each)
   * - R8
     - serious
     - Rounding the swap up to the next slice put it past 64 cycles, or forced a lead so short that the swap came a slice early.
     - The swap comes at the start of the slice that holds the boundary, never later than the lead of at most 64.
     - ``swap`` (shortest turn, lead 64 and minimum, swap latency figure)
   * - R9
     - minor
     - At the estimated area three memories, an 80 um corridor and halos left 8 um per halo.
     - Outer memories flush with the core edges, one 10 um halo, a corridor of at least 60 um, and a fallback below 520,000 um2 of cells.
     - floorplan stage report and the placed-design check (corridor 81 um)
   * - R10
     - minor
     - A monitor output pin at the south-west corner stood 1,400 um from its stage, 0.45 ns over budget.
     - Monitor pins stand in the corridors beside their stages.
     - port budgets in sign-off timing
   * - R11
     - minor
     - With a lead of 20 the swap came while later groups still wrote shadow taps.
     - The lead has a minimum, and the shadow set is complete before the earliest swap.
     - ``swap`` (minimum lead at all four marker phases)
   * - R12
     - minor
     - At ramp point 127 with a nonzero fraction, r + 1 addressed channel 1's first set.
     - r + 1 is held at 127.
     - ``ramp127``
   * - R13
     - minor
     - Rewriting the taps of a ramp point in use took about ten turns, each blending old and new fields.
     - ``SWAP_HOLD`` holds the swap while tables are rewritten. The interface document states the outcome of a write to a set in use.
     - ``registers`` (rewrite with and without the hold)
   * - S1
     - serious
     - A constant turn of 81 cycles spans 20, 20, 20 and 21 slices, and the last slice of the 21-slice turn read beyond the stored length and got no correction.
     - The word at the stored length is the next turn's first word, which is written by then. Zero only beyond it.
     - ``turns`` (81-cycle turn), unit test of ``turn_corr``
   * - S2
     - serious
     - The multiframe marker takes a sample octet, and nothing said what sample replaces it, so the slice sums depended on a convention.
     - The marker is K28.3 in place of the first octet of each multiframe, and the receiver restores the lane's previous octet.
     - ``workload`` and every run compared with the reference model, unit test of the lane front end
   * - S3
     - serious
     - With an advance that is not a multiple of four, the correction was interpolated at the boundary's phase instead of the read point's, and jumped by up to three cycles between turns.
     - The read pass starts at the boundary less the advance, on its own four-cycle grid, and holds that phase for the pass.
     - ``advance`` (29, 30, 31 and 48 cycles)
   * - S4
     - minor
     - Clearing ``SWAP_HOLD`` after the marker's table reads but before the boundary swapped in a set blended from a half-written table.
     - The hold is sampled with the marker, and a marker taken while it was set is never swapped.
     - ``registers`` (hold cleared between marker and boundary)
   * - S5
     - minor
     - A lead equal to the shadow-write latency let a boundary in the last cycle of a slice come up to three cycles before the shadow set was complete.
     - The minimum lead is 32, which covers the latest shadow write (28 cycles) for every marker phase. The read advance is limited to the lead less 12 cycles.
     - ``swap`` (minimum lead at all four marker phases), ``advance`` (advance above the limit)

Hand-off review
---------------

The signed-off block and its hand-off views were read once more before release 1.0. The findings below were each fixed or answered, and the last column names the check or run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 30 23

   * - id
     - severity
     - finding
     - fix
     - covered by
   * - H1
     - serious
     - The view SDC files were copies of the constraints, which source sign-off's procedures for the port budgets, so a chip tool could not read them alone.
     - The view SDC files are written with each budget resolved to a register clock pin near the mean clock arrival, the latency stated in the file and the integration notes, and no ``source`` or procedure of any tool.
     - ``make views`` runs each view SDC in an interpreter that knows only SDC, and it failed on the old copies (run 18)
   * - H2
     - minor
     - The slow and fast SPEF files differed from the nominal extraction only in a capacitance unit of 1.12 and 0.88 pF, which a tool that rewrites units loses.
     - Every capacitance is scaled and written in a unit of 1 fF.
     - ``make views`` reads both files back against the nominal extraction, 0.0000% off (run 18)
   * - H3
     - minor
     - The timing models had not been compared with flat timing.
     - Every arc is compared at both corners. The register port differs by up to 24.4 ps under the view constraints, from the input driver on the model's lumped pin capacitance, and the integration notes give the reason and a hold margin for the chip.
     - ``make views``, 1,690 arcs a corner (run 18)
   * - H4
     - minor
     - The crossing list named every bit of the binary pointers as synchronizer sources, so a lower bit taken across would have passed.
     - Bit 3 alone is named. The crossing check takes the bit select, and failed when bit 2 was named instead.
     - crossings (run 18)
   * - H5
     - minor
     - The integration notes gave the chip no share of the 3% drop.
     - The block keeps 0.5% of each rail's 3% and the chip may use 2.5%.
     - drop at three offsets of the chip's straps, 0.18% to 0.19% (runs 15 and 18)
   * - H6
     - minor
     - The notes did not give the latency budget left for the ADC and DAC paths outside the block.
     - ``LEAD`` less 39 cycles, 25 cycles or 188 ns at the largest ``LEAD`` and the reset ``RELEASE``.
     - ``advance`` run (advance above the limit), integration notes

Release 1.1 review
------------------

The plan for the saturation flags of release 1.1 and its ECO on the routed layout of release 1.0 was read against the released RTL, flow and checks before the work began. Each finding changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 30 23

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - serious
     - ``fir_sum`` registers a result every cycle, and only the slice-valid cycle holds a finished slice. With taps +2047, +2047, -2047, -2047 and every sample at full scale the finished slice is 0, but a cycle with two products saturates and would have set the flag.
     - A saturation counts only in the cycle that holds a finished slice.
     - ``flags`` run (partial sums that saturate, finished sums of 0, no flag), run 19
   * - E2
     - serious
     - A copy of the resynthesized next-state logic of the read data bits 11 to 8 reaches back through the address decode and the delay memory read mux, copies logic across the die and leaves old gates without loads.
     - One new term on each bit's existing next state, the event flops on the existing saturation selects, and a stop in the ECO if a start cell is left without loads. None was, so no cell is removed.
     - frozen, equiv and rtl in sign-off, equivalence in CI (runs 19 and 20)
   * - E3
     - serious
     - The chains run one clock domain at a time with lockup latches at the joins. A new ``core_clk`` flop spliced into a ``cfg_clk`` run misses shift hold, and one spliced after a synchronizer's first stage fails the crossing check.
     - Each new flop is spliced between two ungated ``core_clk`` flops of one run that are no synchronizer stages, and joins the clock leaf of one of them. The chain list is written again, hold is repaired in both modes, and every touched net keeps the fanout limit of 8.
     - shift-mode hold at the fast corner, crossings, scan shift over the new chain lengths (runs 19 and 20)
   * - E4
     - minor
     - The scan shift check read the chain list of release 1.0, so a longer chain would have read one flop more than listed, and the four-state reset run was missing from the plan's checks.
     - The ECO walks every chain in its netlist and writes the list again, and every own check runs on the ECO layout.
     - own checks (runs 19 and 20)
   * - E5
     - minor
     - The new nets cross the die and the router also moves neighbours, so neither "touched nets only" nor "no antenna repair" is what happens, and the clock branch was named as a gated one although the new flops are ungated.
     - Antenna repair and check on the new nets, the rerouted nets counted as a figure, and ungated ``core_clk`` leaves only.
     - antenna and routing in sign-off, ``nets_rerouted`` of the frozen check (run 19)
   * - E6
     - minor
     - The reference model expected bits 15 to 8 of ``FLAGS`` to read zero, and the ``registers`` and ``saturation`` runs read ``FLAGS`` with full-range drive, so they would have failed on the new RTL.
     - The model predicts the new bits and the generated cases expect them.
     - the bench runs and the model's own tests (run 19)

Testbench review of release 1.1
-------------------------------

The signed-off release 1.1 was read once more for what its testbench does not show, before the power recovery of the next implementation, which takes the bench, cases and model as its reference. Each finding below got a test or a proof, and the last column names it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 30 23

   * - id
     - severity
     - finding
     - fix
     - covered by
   * - T1
     - serious
     - Six mutant draws with other seeds left survivors without better tests, among them the test-mode clock muxes, reset synchronizer stages, flops without reset, the register port's acknowledge and ``aborted_q``, and two draws fell under the bar of 85% (25 and 24 of 30).
     - New rules in the interface specification (a stoppable ``test_clk``, the handshake phase by phase, exact edges after each reset, a lost access never acknowledged, test mode), a ``testmode`` run and new sequences in four runs. 21 of the 30 survivors are caught, and every draw meets both bars.
     - seven draws before and after (run 22)
   * - T2
     - minor
     - Mutant 20 of the sign-off seed (``offset_q`` without reset) was set aside in one run and survived in the next. The record of that run gave the start state as the cause, but the verdict follows whether sign-off's own analysis finishes in its time.
     - The change is proved equivalent at the unit's outputs by the project's own proof, and run 20's record is corrected.
     - ``make mutant-proofs`` in CI (run 22)
   * - T3
     - minor
     - Survivors that no port can show were argued in prose, without saying whether a proof stood behind the claim.
     - Six flops without reset are proved by unit equivalence, the proof check fails on four changes that a port does show, and three survivors stay on reasoning, each with its reason.
     - ``make mutant-proofs``, survivor table (run 22)
   * - T4
     - minor
     - From a two-state start in which the core's internal reset starts low, the active taps behind their closed clock gate keep their start values through the reset, and the ``registers`` run reads filter saturation flags. The hardware resets by level and the four-state reset check passes.
     - Listed as a weakness of two-state runs in release 1.1. In release 1.2 every clock gate opens while its domain's reset is asserted, so the active taps take their reset value from the first edge of the reset.
     - run 22 (seen); closed by run 26, in which the same start passes on release 1.2's RTL and fails on release 1.1's

Review of the release 1.2 plan
------------------------------

The power recovery section of the plan was read against the requirements and the rest of the plan before the RTL, working cases through the gated units, resets, scan, the shortest turn and the budgets, and the tests and power records of release 1.1 were read once more. The plan or the checks changed for each finding. The reading ran no flow or simulation, and the delays in P1 are estimates for the slow corner. F4 came later, from the comparisons of the changed units.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 30 23

   * - id
     - severity
     - finding
     - fix
     - covered by
   * - P1
     - serious
     - A blend-window enable launched from one flop reaches gates in both memory rows. With the launch flop at 2.835 ns (insertion with 5% OCV), its gated flops 0.6 ns earlier and the gate about 0.5 ns above them, the gate sees the edge about 1.3 ns before the launch, less about 0.1 ns of common path, so an enable that kept 1.0 ns at placement ends near -0.2 ns after the tree.
     - Enable paths keep 1.5 ns of slack at placement with ideal clocks, the gates' setup checks are read again with propagated clocks, and each memory row has its own copy of the blend-window enable flop.
     - gate enable reports of every stage from placement on (``blff.gate_enables.txt``), runs 24 and 27
   * - P2
     - minor
     - A tap memory's write enable was high in most cycles while its memory enable was low, so the macro did nothing either way, and qualifying it changes only a pin level. The saving exists only in the macro's power model.
     - Memory enable only on an access, write and read enables only in their own cycles, and the plan states that the saving rests on the macro's model. The delay memory already held its read enable low in write cycles, and now holds it low in idle cycles too.
     - sign-off power of the macros against run 21 (run 27)
   * - P3
     - minor
     - An average of 8 sinks a leaf under a fanout limit of 8 needs every leaf full, which the groups do not divide into.
     - 8 is the limit and about 7 the expected average, and the saving is quoted at the average reached.
     - sign-off fanout check, tree figures (runs 24 and 27)
   * - P4
     - minor
     - The saving of fuller leaves was taken over release 1.1's whole tree, although changes 1 to 3 move about 1,450 flops behind gates.
     - Change 5 derived again on the remaining tree, about 0.6 mW, and 32 to 32.5 mW expected in all.
     - sign-off power by class against run 21 (run 27)
   * - F1
     - minor
     - The mutant proofs ran in SymbiYosys, and the equivalence checker of the project had not been tried at that step.
     - The proofs run in the equivalence checker. SymbiYosys stays only for ``offset_q`` without reset, on which the checker gave no answer once the blend gates were in, and the tools notes say so.
     - ``make mutant-proofs`` in CI (run 26)
   * - F2
     - minor
     - The steady-operation figures of run 21 came from a simulation and a power calculation outside the repository.
     - ``make power-steady`` computes them from committed files, as estimates, on sign-off's power engine. It gives 51.5 mW for release 1.1, where run 21 gave 52.7 mW with flop internal power read too low.
     - runs 25 and 27
   * - F3
     - minor
     - The two-state start weakness T4 stayed open in release 1.1.
     - Change 6 opens every gate in reset.
     - run 26
   * - F4
     - minor
     - The comparison of the gated interpolator with release 1.1 gave no answer in the equivalence checker, nor in a k-induction of its gated copy against its open copy, which stalled where two copies of each blend multiplier first meet different registers.
     - The unit with every gate open is proved equivalent to release 1.1, and the gated unit is proved equal to it by k-induction with every blend and memory output register asserted equal in its window and the blend sum shared where its operands are equal.
     - ``make compare-tap_interp`` (run 26)


Review of the release 1.3 plan
------------------------------

The spare cell and decap section of the plan was read against the requirements, release 1.2's figures, the kit's cell views and sign-off's rules, working cases through the clock trees, the chains, a later change in metal alone and the budgets. The plan changed for each of B1 to B4. G1 to G4 came from the reading of release 1.2's records.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 30 23

   * - id
     - severity
     - finding
     - fix
     - covered by
   * - B1
     - serious
     - A spare flop with the clock of the registers around it stands behind an entry's gate beside the lanes, open one ``rx_clk`` cycle in eight, or behind the active taps' gate in the filter groups, open once a turn. A sticky bit built on it later loses every event outside the window, and the repair in metal alone needs a wire to an ungated leaf that is already full. The trial's checks would not show it.
     - Spare flops are clocked from the ungated branch of their domain's clock, after the test mux and ahead of every gate, and a committed check lists the gate above each spare flop, which must be none.
     - ``make check-spares`` on the final layout, and ``make check-spares-faults``, in which a spare flop moved behind a filter group's gate fails it (runs 28 and 31)
   * - B2
     - minor
     - Grid points (8,2) and (9,2) fall on the delay memory and its halo. Both groups on one side leave sites beside the memory about 206 um from the nearest group.
     - A grid point on a macro or its halo gets a group on each side of the macro, 57 groups in all.
     - the spare check's worst distance, 190.98 um against 200 (runs 28 and 31)
   * - B3
     - minor
     - The decap aim took the workload's average of 31.6 mW, half of which loads tables with the correction off, and so asked for 3.9 times the steady switched capacitance instead of five.
     - The switched capacitance is taken from steady operation, about 203 pF a cycle, and the aim is about 1.0 nF.
     - ``blff.decap.txt`` of the finish stage: 3.77 nF (runs 29 and 31)
   * - B4
     - minor
     - The group's table added to 16 cells, not 17, and its three tie cells already carry exactly 24 inputs at the fanout limit of 8.
     - 16 cells and about 265 um2 a group, and a further cell needs a further tie cell.
     - sign-off's electrical check, and the spare check's counts by kind and tie loads (run 31)
   * - G1
     - serious
     - ``make release`` at release 1.2's commit ended with exit 2, because the interpolator's comparison had no answer there and the proof that closed it came in a later commit.
     - A release is one commit at which ``make release`` from a fresh clone ends with exit 0, every step included.
     - run 31
   * - G2
     - minor
     - The excepted endpoints fell from 376 to 374 at release 1.2, and the cause was not traced.
     - ``make excepted-endpoints`` lists the endpoints of each exception. The two that left are one scan hand-over from ``cfg_clk`` to ``core_clk``, counted by both exceptions of the register port, because two ``cfg_clk`` flops moved into another chain's strip. The crossing bounds also take the scan data pin after a lockup latch, and the constraints now say so.
     - ``runs/excepted_endpoints``, run 31 (374, the same endpoints as release 1.2)
   * - G3
     - minor
     - The settings kept decap cells out with a comment on rule M1.b that no run record showed.
     - The conflict was looked for on release 1.2 filled with decaps and in every abutment of a decap with a kit cell, and it did not occur. Decaps fill the free sites ahead of plain fill, with a guard on any cell side that would break the rule and the router's check after the fill.
     - run 29, and sign-off's DRC with the kit's extra rules (run 31)
   * - G4
     - minor
     - The six filter groups take 11.8 of the 31.6 mW and have no clock gate on their datapath.
     - Left to a later power job. The power breakdown prints their sum on a line of its own.
     - ``make power-breakdown`` (run 31: 11.829 mW)

Review of the release 1.4 plan
------------------------------

The plan for the turn overrun flag in metal alone was read against the requirements, the RTL of ``reg_core`` and ``turn_corr``, the register port's read path, the records of the release 1.1 ECO and the trial change in metal alone, sign-off's rules for the bench and for equivalence, and the kit's slew and antenna figures. The plan changed for each of C1 to C5, of which C1 to C3 are serious. K1 to K4 came from the reading of release 1.3's records.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 30 23

   * - id
     - severity
     - finding
     - fix
     - covered by
   * - C1
     - serious
     - ``rdata_q`` loads only when an access completes and holds through a hold multiplexer, and the command address keeps 0x0006 after a ``FLAGS`` access. A read term on the register's D pin would change ``rdata_q[12]`` after a read that completed with bit 12 clear, while the port may still be copying it to ``cfg_clk``, so the read is torn and both equivalence checks fail.
     - The read term enters the data leg of bit 12, which the register loads on completion, selected by the read decode of index 6 in the decode state, and never reaches the D pin behind the hold term.
     - the bench case of a ``FLAGS`` read that completes just before an overrun, sign-off's ``equiv`` and ``rtl`` on the changed netlist (runs 32 and 34)
   * - C2
     - serious
     - The bench already has twelve runs, the most that sign-off allows, and an extra bench does not count at a release.
     - The overrun sequences are cases added to existing runs.
     - sign-off's design and bench checks on ``blff-eco`` (runs 33 and 34)
   * - C3
     - serious
     - An event taken when ``writing_q`` falls sets the bit once per outage of markers, so software that clears it sees nothing more while the correction stays lost.
     - The event is ``y_valid`` with ``write_word_q[8]`` and without ``y_turn_start``, so every slice from the 257th up to the next boundary sets the bit, and a turn of exactly 256 slices sets nothing.
     - bench cases of 256- and 257-slice turns and of clears during an outage (run 33)
   * - C4
     - minor
     - The terms lie at the east edge and in ``reg_core``. A ``nor2_1`` driving the long leg reaches the slew limit near 0.18 pF at the slow corner, and a spare input tolerates about 240 um of unprotected wire.
     - Two groups and eight cells. The long leg is driven by a ``buf_4``, every tapped net had at most 6 loads so none needed a buffer, and every touched net stays on Metal2 to Metal4.
     - the stage's report (cells, loads, layers), sign-off's electrical and antenna checks on the changed layout (run 34)
   * - C5
     - minor
     - A sentence of the plan asked to shrink the structure check's list of constant outputs, which release 1.3 does not have.
     - Removed. The configuration lists nothing new.
     - sign-off's structure check on the changed netlist (run 34)
   * - K1
     - minor
     - A package that the project does not import was installed on the work machine during release 1.3, to read the kit's documents.
     - Only what the project imports is installed. ``.ci/run`` installs ``make``, ``python3``, ``tcl`` and ``coreutils`` where they are missing, and nothing else.
     - ``.ci/run`` (run 35)
   * - K2
     - minor
     - The decaps fill 96.1% of the free sites, so a later change in the base layers finds no free site for a new cell.
     - Release 1.4 changes no base layer. A later change that needs sites removes decaps by name in a scripted stage and reports the capacitance given up, as the integration notes say.
     - sign-off's frozen check with the base layers kept, and ``make check-masks`` (run 34)
   * - K3
     - minor
     - The trial's sticky bit was read by nothing, so it showed the routing and not the function.
     - The release 1.4 change replaces it, with the bit read at the register port and tested by the bench. The trial's targets and configuration are removed, and its record stays.
     - runs 30 and 32
   * - K4
     - minor
     - ``make check-spares`` fails on a layout whose spares are in use until it is given a list of them.
     - The ECO stage writes the list, and the check takes it, exempts the listed cells from their ties and open outputs, and fails a stale or foreign entry.
     - ``make check-spares`` and ``make check-spares-faults`` on the changed layout (run 32)

Review of the release 2.0 plan
------------------------------

The plan of release 2.0 was read against the requirements, the rest of the plan, the limits, the memories' views and the kit's routing pitches. D1 and D2 are serious. The plan was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 30 23

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D1
     - serious
     - Release 1.3 was to be rebuilt by taking only the RTL and test patches back out. With release 2.0's floorplan, pins, grid and spare grid in the head's flow files, ``make release-1.4`` would write a die of at most 1,759,000 um2, so the DEF's outline alone would differ from checksum 5e0d7061 and the change's stage would stop.
     - Every file that release 1.3's flow reads other than the RTL and testbench stays as released. Release 2.0's floorplan, pins, spare grid and settings are files of its own in ``flow/compact``, which ``compact.mk`` selects, and its other stages run release 1.3's scripts with its settings.
     - ``make release-1.4`` from a fresh clone of the head with both checksums (run 41); ``make signoff`` builds both lines
   * - D2
     - serious
     - A column of two turned tap memories is 2 x 596.48 + 10 = 1,203 um tall. Beside rows of that height and a 60 um corridor the core is at least 1,382 x 1,203 um, a die of about 1,775,000 um2 before groups 2 and 3 or the delay memory, over the goal. The column would also cover the east pins, and a turned memory's Metal4 supply stripes would run parallel to the Metal5 straps.
     - No memory is turned. Both arrangements keep memories 2 and 3 and the delay memory in the east half of a nearly square core, and each was sized against the outline before it was listed.
     - the plan, section Release 2.0; the floorplan check's ``macros.orientation`` and ``column.order`` items; runs 39 and 40
   * - D3
     - minor
     - A release 1.4 checksum taken from a release run of the head after the fold cannot catch a change made during the fold.
     - The checksum was taken from a build of the release 1.4 commit in a clone of its own, before the fold.
     - run 38; ``make release-1.4``
   * - D4
     - minor
     - The 130 north corridor pins take 62.4 um on Metal2 alone at 0.48 um, above the 60 um minimum, and the register port's wires may also come down the corridor.
     - The corridor is 97.28 um, and its pins alternate between Metal2 and Metal4, 0.75 um apart.
     - the plan, section Release 2.0; global route without overflow (run 39)
   * - D5
     - minor
     - A tap memory has 266 signal pins on its pin edge, not about 150, of which 110 are tied BIST and delay inputs. The delay memory has 186.
     - The channels are sized for every signal pin and its tie cells, and the narrowest band is 140 um.
     - the plan, section Release 2.0; sign-off's electrical and structure checks (run 40)
   * - D6
     - minor
     - Release 2.0 starts at about 62% utilization, so the floorplan check's 46% item would fail it without a word on why.
     - The outline replaces the 46% start for release 2.0. Its floorplan check holds it to its own die area, core, column, corridor, orientations, pin sides, chains and layers, and reports the utilization. Release 1.3's check stays as it is.
     - CI's floorplan checks on both lines; ``make compact-check-placed-fault``
   * - D7
     - minor
     - With only ``make release-1.4`` building the 1.x line, a head change that breaks release 1.4's stage would be found only at a release.
     - ``make signoff`` builds release 2.0 and release 1.4.
     - ``make signoff`` from a fresh clone (run 42)
   * - D8
     - minor
     - Memories 2 and 3 facing each other inside the array need four memory heights and three bands, about 1,210 um, so they fit only a nearly square core.
     - The outline is nearly square, a core of 1,290.24 x 1,273.86 um.
     - the plan, section Release 2.0; the floorplan check's ``core.release_2_0`` item

Review of the release 2.0 floorplan
-----------------------------------

Before release 2.0's record run, one reader who had not written the floorplan worked concrete cases through the plan (section Release 2.0), the settings and the routed layout of run 39: the outline arithmetic, memory places and orientations, pin counts and ties, the corridor and its pins, pin sides and order, the east pins' path, the Gray buses, the monitor budget, the slice delay line, the spare rule, the grid over the memories and the feed points. These were found correct. The faults below were shown with their numbers.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 30 23

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - serious
     - The plan keeps from release 1.x that each filter group stands beside its tap memory, but the routed layout has groups 1, 2 and 3 in the west half, 845 to 1,009 um (Manhattan) from their memories' pin edges, and the band sizing assumed a group in each band.
     - None in the layout. Holding each group to the band in front of its memory's pins was run: the groups took the sites of the memories' output registers, memory 2's reads missed setup by 0.88 ns after the clock tree, and global routing failed with 16% of the die over capacity. The plan now states where the groups stand, as in release 1.3, and sizes the bands for the memories' channels.
     - run 39 (the trial with group regions)
   * - F2
     - minor
     - The spare grid covers the array between the rows. The corridor's rows inside the north and south rows (about 19,200 um2, with live logic) are up to 253 um from a spare cell.
     - None in this release. Release 1.3's rule and its check count the array between the rows, where the worst site is within 200 um, and release 1.3's corridor segments were not counted either. It stays open.
     - ``make check-spares`` (run 40); README, open items
   * - F3
     - minor
     - Arrangement B was turned down because two memories share a band, yet in A memory 3 and the delay memory share the lower band, two channels in 180 um.
     - The comparison states both shared bands and sizes A's lower band for two channels of about 60 um and ``turn_corr``.
     - the plan, section Release 2.0
   * - F4
     - minor
     - ``MIN_EAST_BAND`` was 150 um while the band under memory 2 is 140 um, and only the last band was checked.
     - Every band is checked against 140 um, the size of one channel with a filter group, and the floorplan check holds the bands to the same.
     - ``flow/compact/floorplan.tcl``; the floorplan check's ``column.bands`` item
   * - F5
     - minor
     - Both monitor stages stand below their rows with half of their flops west of the corridor, 181 to 343 um from their pins, while the plan puts them in the corridor.
     - None. The fences are release 1.x's, three times the pin span, and the plan now says so. The port budgets of ``mon_in`` and ``mon_out`` are timed by sign-off's slack check at both corners.
     - sign-off's slack and sdc checks (run 40)
   * - F6
     - minor
     - The east pins are 2.05 um apart, not 2.2, and the passage west of the delay memory is 179.84 um.
     - Corrected in the plan.
     - the plan, section Release 2.0

Review of the release 2.1 plan
------------------------------

The section of the plan on the 150 MHz grade was read against the requirements, the rest of the plan, the locked limits, the locked testbench and case generator, the released records and the Liberty tables of the memories and the scan flop. The plan was changed for each finding. H1 to H4 are serious.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 30 23

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - H1
     - serious
     - At 6.667 ns, 40 ns is six core periods less 2 ps, so the phase of ``cfg_clk`` against ``core_clk`` moves 2 ps a cycle. The test mode run's aborted access waits for a ``cfg_clk`` edge 0.07 to 0.22 ns after a core edge, which could take about 3,300 ``cfg_clk`` cycles against about 210 left by its watchdog, and a half period of 3.3335 ns rounds at 1 ps.
     - The grade's period is 6.65 ns: the phase moves 0.1 ns a cycle, and the half period is a whole number of picoseconds.
     - the locked bench's test mode run at 6.65 ns on the RTL (run 43) and on the synthesized and final netlists (sign-off's gatesim, run 45)
   * - H2
     - serious
     - The locked cases give the register port's deadline in core cycles (64, 481 ns at 7.518 ns), while the handshake runs on ``cfg_clk``, so an access with a held request could end past 64 cycles at the faster clock.
     - The grade has its own cases, from a generator that runs the locked one with the register port's cycle constants restated from the same ns, rounded up, and that writes the locked cases byte for byte at 7.518 ns. Besides the deadline and the read-taken window, the swap run's lead of its ``LEAD`` writes and the length of two runs had to be restated, or the generator stops at 6.65 ns. The locked cases also passed at 6.65 ns on the RTL, so no access of theirs came near the deadline.
     - ``make check-grade-cases`` and its fault in CI; the ``registers`` and ``flags`` runs at 6.65 ns (run 43)
   * - H3
     - serious
     - Release 2.0 synthesizes ``rtl/``, and release 1.3 is made from it by taking the folded patches out, so a timing change in ``rtl/`` would move both checksums and stop ``make release-1.4``.
     - ``rtl/`` stays release 2.0's. Release 2.1's RTL changes would be patches applied to its copy of the sources; none was needed.
     - ``make release-2.0`` (06dd944a) and ``make release-1.4`` (5e0d7061, 5c7bb206), run 46
   * - H4
     - serious
     - A chip could not take the grade with new models and constraints alone: ``LEAD`` of at most 64 cycles is 425.6 ns, so ``tm_rev``, about 500 ns ahead of the boundary, must be delayed, and the outside ADC and DAC budget falls from 188 to 166 ns.
     - The plan states both, and the integration notes give them for both grades.
     - the integration notes, sections Clocks and timing block and Changes in release 2.1
   * - H5
     - minor
     - The read budget took a plain flop's setup. ``rdata_q`` is a scan flop after the swap, with about 0.32 ns of setup at the slow corner, which leaves 0.28 to 0.58 ns for wire and clock.
     - The budget is restated.
     - the placed runs' paths by class; memory reads +0.494 ns at the slow corner on the routed layout (run 44)
   * - H6
     - minor
     - The registers that drive the memories' addresses, enables and data are shared by the six tap memories, and an instance can stand in one region only.
     - Each memory's region holds its own unit's cells (output register, read enable, read clock gate). The shared drivers are placed by timing.
     - the floorplan check's read region items, which fail on release 2.0's design (run 44)
   * - H7
     - minor
     - The delay memory's 256 slices cover 6.81 us at 6.65 ns, against 7.68 us, so a ring with longer turns overruns.
     - The plan and the integration notes give the turn range and the tap span at both grades.
     - the integration notes, section Clocks and timing block

No requirement was eased. The review was one round of reading and ran no flow or simulation. The access time in H2 is an estimate from the generator's timing and the interpolator's read steps, and the watchdog margin in H1 from the run's length.

Two findings came from the reading of release 2.0's records and are closed in release 2.1: the spare rule is now checked over every row, with a group in each end of the corridor inside the memory rows (F2: those rows were 307 um from a group at release 2.0, measured over every row), and the monitor stages' port slack was read on the routed layout, 1.36 and 1.77 ns at the slow corner, so they stay in their fences (F5).

Review of the release 3.0 plan
------------------------------

The section of the plan on the 32-tap derivative was read against the requirements, the rest of the plan, the RTL, model, locked case generator and testbench at 32 taps, release 1.3's floorplan and settings scripts, and the memories' LEF views. The plan was changed for each finding. J1 to J5 are serious.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 30 23

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - J1
     - serious
     - The locked case generator, run unchanged at 32 taps, fits two 64-cycle writes into each 200-cycle marker period of the ``registers`` run's rewrite trains over six markers. Twelve writes end before the next train's first marker, but sixteen do not, and the model stops on an ambiguous outcome. The same run writes 0x555 to taps 24 and 31 and expects zero, which memories 6 and 7 do not return.
     - The derivative's generator restates by pattern only what the tap count changes, the markers of both trains, the probe's expected value and any further constant that it stops on, each with its reason and each pattern found exactly once. At 24 taps it writes the locked cases byte for byte, which CI checks with a fault.
     - the ``registers`` run on the derivative's RTL (run 48) and netlists (sign-off's gatesim, run 50); ``make check-taps32-cases`` and its fault in CI
   * - J2
     - serious
     - A tap memory above or below the delay memory, set back from the east edge, covers as much of the corridor's line (x = 1,223.12 to 1,304.32 um) plus its halo, so 20 um back leaves 51.2 of the 81.2 um, under the 60 um minimum. Flush with the east edge it stands behind about 32 of the 78 east pins.
     - The new memories stand west of the corridor's line, clear of the lane strip, and each candidate is sized against the outline before it is listed.
     - the plan's sized candidates (section Release 3.0); 0 tracks of overflow at global route in the corridor and everywhere (run 49)
   * - J3
     - serious
     - The interpolator clocks the blend of memories g < ``GROUPS`` / 2 from a north window flop and the rest from a south one. With the new memories numbered 6 and 7 and release 1.4's U kept as 0 to 5, memory 3 would stand in the south row about 940 um from its window flop.
     - Memories 0 to 3 stand in the north half and 4 to 7 in the south half: the north row holds 0, 1 and 2, the new memories are 3 (north half) and 4 (south half), and the south row holds 5, 6 and 7. The delay line's hops from 2 to 3 and from 4 to 5 are counted.
     - the floorplan check's half items, which fail on memories 3 and 4 changed places (``make taps32-check-placed-fault``, in CI); setup slack of at least +1.74 ns at every blend gate's enable on the routed layout, +2.89 ns or more at memories 0 to 3 (flow's extraction, run 50)
   * - J4
     - serious
     - Release 1.x started at 45.76%. In release 1.4's die the nine memories take 27.9% of the core and the start is about 58%, so requirement 6's 46% and release 1.3's outline check (45.5% to 46.0%) would fail the derivative without saying why.
     - Release 1.4's die replaces the 46% start for the derivative, and the start is reported. The derivative has its own floorplan and outline checks, and release 1.3's stay as they are.
     - the floorplan check in CI (``die.release_1_4``, ``floorplan.start`` at 58.08%); the outline check of the own checks at release 1.4's die
   * - J5
     - serious
     - Release 1.3's stage scripts read ``flow/settings.tcl``, which names release 1.3's netlist and writes to ``build/``, where releases 1.3 and 1.4 are rebuilt, and its floorplan and placement checks expect six tap memories.
     - The derivative's stages read its own netlist and settings through ``flow/taps32/run.tcl`` and write to ``build/taps32``. The make rules name each stage's script, new ones in ``flow/taps32`` where the derivative differs, and the plan lists them. Release 1.3's files stay as released.
     - ``make release-1.4`` from a fresh clone of the head with both checksums (run 51), and ``make signoff`` (run 52)
   * - J6
     - minor
     - The interpolator's and tap memories' shares in the power goal, 1.4 and 0.7 mW, were steady-operation figures, where the workload gives 0.9 and 0.2 mW.
     - The goal's basis is restated as about 39.2 mW, and the goal stays 40.0 mW.
     - sign-off's power on the derivative's workload (run 50)

No requirement was eased. The review was one round of reading. It ran no flow, simulation or case generator, its cycle counts were read from the generator's source, and its areas and coordinates are hand calculations from release 1.3's floorplan script and the memories' LEF views.

The first bench run of the derivative found one more constant that the tap count changes and the generator does not stop on: the ``restarts`` run's releases around a strobe, two multiframes apart, whose windows meet at 32 taps. The derivative's generator restates their spacing and the run's length, with the reason in the script (run 48).

Review of the release 3.1 plan
------------------------------

The section of the plan on fill, density and electromigration was read against the requirements, the kit's fill steps, density deck and technology LEF, the sign-off command's handling of decks, open items and the power corner, and release 3.0's GDS and views. The plan was changed for each finding. K1 to K5 are serious.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 30 23

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - K1
     - serious
     - The kit's fill steps fill only the inside of a seal ring on 39/0. Release 3.0's GDS has none, so the steps would leave it unfilled, with Metal2 to Metal5 at 14 to 17% against 35% and TopMetal1 at 5.5% against 25%.
     - The steps run on a scratch copy with a temporary ring on 39/0, 5 um inside the die, more than half of every fill space rule, and only the fill shapes are merged into the top cell.
     - the fill stage and the density report before and after fill (run 53); the fill check's item ``frame`` and its fault
   * - K2
     - serious
     - The TopMetal step fills TopMetal1 and TopMetal2 together, and the LEF view shows no TopMetal2 obstruction. The metal step keeps away only from metal, TRANS, no-fill layers and 160/0, which the memories do not carry, so it fills inside every memory.
     - Every TopMetal2 fill shape is dropped before the merge, and no-fill shapes over each memory on the layers that its LEF view obstructs (Metal1 to Metal4) stand on the scratch copy only.
     - the fill check's items ``topmetal2``, ``memory-fill`` and ``no-fill`` on the delivered GDS, each with its fault (``make fill-check-faults``, in CI)
   * - K3
     - serious
     - Under the release bars nothing may be open, and TM2.c (0% against 25%) always fails, so a density run with the release bars always fails. A row for TM2.d, which cannot fail at 0%, would itself be an item.
     - ``blff-taps32-density`` runs without the release bars with the one row ``blff-taps32-density:drc:rule/TM2.c``, and ``make release`` takes its SIGNOFF OPEN only when that row is its one open item.
     - ``make release`` (run 56); the open-item rule's faults (``make fill-report-faults``, in CI)
   * - K4
     - serious
     - A release run of over 10,000 cells leaves out the kit's extra rules, among which stand every fill width and space rule, so the release run never checks the fill's own shapes.
     - The density run keeps the extra rules, and its passing every rule but TM2.c is a release condition.
     - the density run (runs 53 and 56), which found the first own fill's width and space markers
   * - K5
     - serious
     - Sign-off writes the grid's currents only at its power corner, the typical one by default, and at the fast corner the current is about a tenth higher. Setting the fast corner in a full run also moves the power goal there, about 47 mW against 40.0 mW.
     - The currents come from a run at the fast corner in a configuration without the power goal, which the release run judges at the typical corner.
     - the electromigration check at the fast corner on every release, with its fault on a halved stripe (run 55, ``make em-check-fault`` in CI)
   * - K6
     - minor
     - The command places its 800 um windows at fixed offsets from the block's corner, and the chip's fall elsewhere, so passing them does not cover the chip's windows.
     - The project's own script reports the least and greatest density of each layer over every window inside the block at a 50 um step.
     - the density report (``make fill-density``, run 53)

No requirement was eased. The review was one round of reading and ran no flow.

Two findings came from the first runs. The kit's metal step alone cannot lift Metal2 to Metal5 to 35%, since its fixed raster fits few squares between the evenly spread wires of the standard-cell area, so a second fill step of the project's own follows it with the kit's fill rules (run 53). The clock screen puts the root of the ``core_clk`` tree at 3.1 times the DC average limit, as an estimate that holds the whole RMS current of a 16-drive buffer to a single 0.2 um wire and a single cut (run 55). It stays open.

Review of the release 3.2 changes
---------------------------------

The plan's section Release 3.2 and the specification's sections on lanes, tap sets, the correction, the registers and the resets were read against the requirements and worked through by hand, cycle by cycle, on the RTL of the five changes. No flow or simulation was run. All findings are minor.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 30 23

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - L1
     - minor
     - A ``FLAGS`` read that reaches the core in the edge of a ``core_rst_n`` fall is completed on the memory side one or two edges later, and its acknowledge is cleared as the memory side takes the reset. If the port's synchronizer catches that short pulse, it copies the read data at a ``cfg_clk`` edge at which the released core may be reloading them for the access taken again, after a reset pulse of 7 to 14 core cycles, so ``reg_rdata`` can hold a mix of the old and reset bits with ``reg_ack`` high. Release 3.1 had the same race within one cycle.
     - Mended in release 3.3: the register core's request synchronizer and acknowledge take no core reset, so an acknowledge that the port may have seen stays high across the reset, and no access reloads the read data until the port has dropped its request. The specification says that an access completed before the reset is acknowledged with its result and not carried out again.
     - ``tb/unit/reg_reset_race_tb.sv`` (21,120 reads with a reset over 30 ``cfg_clk`` phases)
   * - L2
     - minor
     - At a lead of 32, a ``RELEASE`` write from 14 to 13 at M + 25 puts the boundary six edges after the last FIR input edge, so the swap comes at M + 26, not lead - p, and before the M + 28 by which the specification gave the shadow set.
     - The specification gives the swap as e - M, the shadow set complete at M + 15 (the RTL's) and the earliest swap after a write as M + 26.
     - ``tb/unit/turn_release_tb.sv`` and ``tb/unit/tap_interp_tb.sv`` (moves at every edge from M to B)
   * - L3
     - minor
     - A ``RELEASE`` write by one at an edge that carries a slice start leaves two FIR input edges one edge apart, so two slices satisfy e <= B < e + 4.
     - The boundary belongs to the last FIR input edge at or before it, whatever the spacing, and a slice shorter than four edges has no defined results.
     - ``tb/unit/tap_interp_tb.sv``
   * - L4
     - minor
     - The plan gave ``memory_reset_n`` as coming from a flop without asynchronous clear, but it is released by the synchronizer's second stage, so a fall within three edges of a release reaches it at once.
     - The plan and the specification say so, and that the memories are idle then.
     - reasoning only
   * - L5
     - minor
     - The plan's section counted four faults where its table lists five.
     - Corrected.
     - none

No requirement was eased.
