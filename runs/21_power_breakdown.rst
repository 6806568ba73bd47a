Power breakdown of release 1.1
==============================

The power check of sign-off was run alone on the release 1.1 layout, ``signoff run signoff/blff.toml --only power -j 4 --out build/signoff/power11`` on commit ba58dc1. The layout and RTL are those of commit 745114f, and the later commits changed documents only. At the typical corner with extracted parasitics the workload gives 42.4 mW, the figure of runs 19 and 20. Every power figure below is from this run (run 21) unless it is called an estimate.

``checks/power_breakdown.py`` splits the run's table of instances by kind, class and unit, and ``make power-breakdown`` runs it on ``POWER_RUN`` (``build/signoff/full``, the folder of ``make signoff``, by default) and writes ``build/checks/power_breakdown.txt``. Flops, clock gates, SRAMs and tie cells keep their hierarchical names in the flat netlist. The logic that synthesis left without one (``_NNNNN_``, repair, hold and port buffers, the ECO's cells) is given the unit of its loads, or of its drivers where it drives only ports. A buffer that feeds reset, scan enable or scan data pins goes to that net, and each tree buffer to the clock port that it is traced back to through buffers, clock gates and the test muxes. No cell was left unassigned. The script fails on a line that it cannot read, a missing file, or a sum of units, classes or kinds more than 0.1% from the run's total.

Breakdown
---------

.. code-block:: text

   total 42.422 mW over 124155 instances, sign-off figure 42.422 mW

   class          cells      mW  share  sign-off mW
   clock           1429   8.105  19.1%        8.105
   sequential      5203  23.856  56.2%       23.856
   combinational  26836   7.547  17.8%        7.547
   macro              7   2.913   6.9%        2.913

   unit                                cells  flops  clock    seq   comb  macro     mW  share
   u_fir_sum                            2032    412  0.000  2.685  0.368  0.000  3.054   7.2%
   u_tap_interp                         4011    716  0.000  3.999  0.095  0.000  4.095   9.7%
   tap memory 0                          301     48  0.000  0.238  0.004  0.352  0.594   1.4%
   u_mon_pipe                            513    256  0.000  3.269  0.520  0.000  3.790   8.9%
   clock tree core_clk                   906      0  7.045  0.000  0.000  0.000  7.045  16.6%
   clock tree core_clk behind gates      379      0  0.304  0.000  0.000  0.000  0.304   0.7%

   units against the sign-off total: match within 0.1%
   POWER BREAKDOWN PASS

Internal power is 31.020 mW (73.1%), switching 11.394 mW (26.9%) and leakage 0.008 mW. The classes are made by cell name: clock for the tree buffers (``clkbuf_*``), the clock gates (``sg13g2_slgcp_1``) and the clock input muxes, sequential for flops and latches, macro for the SRAMs, and combinational for every other kit cell. They equal sign-off's own class figures to well under 1 nW.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 18 18

   * - unit
     - flops
     - mW
     - share
     - steady window, estimate
   * - ``u_lane_rx0`` to ``u_lane_rx3``
     - 105, 87, 105, 87
     - 0.358, 0.299, 0.358, 0.304
     - 3.1% together
     - 1.324 together
   * - ``u_lane_deskew``
     - 133
     - 1.161
     - 2.7%
     - 1.172
   * - ``u_slice_sum``
     - 37
     - 0.319
     - 0.8%
     - 0.323
   * - ``g_fir[0]`` to ``g_fir[5].u_fir_group``
     - 376 each
     - 1.993, 1.920, 1.962, 1.944, 1.941, 1.952
     - 27.6% together
     - 16.379 together
   * - ``u_fir_sum``
     - 412
     - 3.054
     - 7.2%
     - 4.647
   * - ``u_tap_interp``, without its memories
     - 716
     - 4.095
     - 9.7%
     - 4.474
   * - tap memories 0 to 5 (macro, output register, ties)
     - 48 each
     - 0.594, 0.610, 0.593, 0.597, 0.617, 0.581, of which 0.352 each macro
     - 8.5% together
     - 5.463 together
   * - ``u_turn_corr``, without its memory
     - 485
     - 3.475
     - 8.2%
     - 4.031
   * - delay memory (macro 0.801)
     - 32
     - 1.043
     - 2.5%
     - 2.174
   * - ``u_reg_port``, ``u_reg_core``
     - 53, 119
     - 0.058, 0.570
     - 1.5% together
     - 0.622 together
   * - ``u_mon_pipe`` with the monitor port buffers
     - 256
     - 3.790
     - 8.9%
     - 3.790
   * - reset synchronizers and reset nets, clock muxes
     - 22, 0
     - 0.091, 0.033
     - 0.3% together
     - 0.122 together
   * - clock tree ``core_clk``, ungated and behind gates
     - 
     - 7.045 and 0.304
     - 17.3% together
     - 7.432 together
   * - clock trees ``rx_clk0`` to ``rx_clk3``, ``cfg_clk``, ``test_clk``
     - 
     - 0.151, 0.138, 0.177, 0.144, 0.061, 0
     - 1.6% together
     - 0.671 together
   * - scan enable tree, scan path buffers, lockup latches
     - 10
     - 0.000, 0.072, 0.017
     - 0.2% together
     - 0.093 together
   * - fill (90,668 cells), tap (none), antenna (12)
     - 
     - 0
     - 0
     - 0

The largest items are the ungated ``core_clk`` tree (7.045 mW), the interpolator (4.095 mW) and the monitor pipeline (3.790 mW), and the six filter groups take 11.7 mW together. Clocking dominates. The 172 ``core_clk`` flops that never change in the workload take 5.80 uW each, so about 19.6 mW of the 23.9 mW of flops is the clock pins alone. With the trees and gates that is 27.7 mW, 65% of the total. Only 1,558 of the 5,203 flops (30%) stand behind the 19 clock gates: 64 delay line flops, 96 shadow and 96 active taps in each group, and 22 settings flops. The 642 flops of the interpolator's blend pipeline change in at most 2.4% of cycles and take 3.6 mW, nearly all of it clock.

Workload against operation
--------------------------

The workload case runs 6,266 ``core_clk`` edges (47.1 us), and sign-off takes its power over the whole run, because the power section of the configuration sets no window. The run falls into two parts. For the first 3,262 cycles the register port loads two ramp tables (96 tap writes), the core has no marker, correction is off, every active tap is zero and the delay memory is idle. Then follow a core reset of 16 cycles and 3,000 cycles of timeline with markers. The table below comes from the run's activity file and from a separate simulation of the same bench and case, outside the repository, with a probe that logs every cycle. The steady window is the 24 whole turns from the second swap (edge 3,728) to the last (edge 6,152).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - item
     - whole run (power window)
     - steady window
     - operation (Plan, Interface)
   * - cycles
     - 6,266, of which 3,262 before the timeline
     - 2,424
     - continuous
   * - correction on, both channels nonzero
     - 2,972 cycles (47%)
     - 100%, corrections nonzero in 99.5% (channel 0) and 99.7% (channel 1) of cycles
     - always
   * - drive inputs
     - uniform random, 0.50 toggles per bit per cycle
     - the same
     - the cavity drive, far from random
   * - markers and swaps
     - 26 and 26, every 101 cycles
     - 24 and 24
     - one each a turn
   * - turn length
     - 101 cycles, 25.25 slices (``TURN_LENGTH`` 25 and 26)
     - the same
     - 20 to 256 slices (80 to 1,024 cycles)
   * - tap memory accesses per cycle, each memory
     - 0.044 (260 reads, 16 writes)
     - 0.099 reads, no writes
     - 10 reads a turn, 0.0098 to 0.125
   * - delay memory accesses per cycle
     - 0.104 reads, 0.105 writes
     - 0.257 reads, 0.250 writes
     - one read and one write a slice
   * - monitor bus
     - uniform random words, 0.499 toggles per bit per cycle
     - the same
     - phase detector data every cycle
   * - register accesses
     - 98, the core's request high in 27% of cycles
     - none
     - few
   * - gate enable duty, delay, shadow, active, settings
     - 0.248, 0.033, 0.0041, 0.0072
     - 0.250, 0.079, 0.0099, 0
     - 0.25, then 8 and 1 a turn

The power of each part was estimated from a gate-level simulation of the run's netlist with the same bench and case in the simulator, cut into windows and put through a separate power calculation in the router (typical libraries, the run's SPEF). That calculation gives 34.2 mW for the whole run where sign-off gives 42.4 mW. Switching, combinational, clock and macro power agree within 1%, and the whole difference is flop internal power (13.7 against 21.9 mW) on equal pin activities, 2.93 against 5.80 uW for an idle ``core_clk`` flop. Each instance's sign-off power was therefore scaled by the ratio of its window power to its whole-run power in that calculation, so the figures below are estimates in sign-off's terms and not sign-off figures.

Correction (run 25): the router's low flop internal power also bends the window ratios of the flops, and ``make power-steady``, which computes them on sign-off's power engine from committed files, gives 51.5 mW for the steady window instead of 52.7 mW. The other window figures below carry the same error of a few percent.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - window or case
     - mW
     - source
   * - whole run
     - 42.4
     - run 21
   * - table loading, before the timeline
     - 35.0
     - estimate
   * - steady window, 101-cycle turns
     - 52.7
     - estimate
   * - turns of 256 slices
     - about 48.5
     - steady window less the per-turn part
   * - turns of 20 slices
     - about 53.9
     - steady window plus the per-turn part

The figure is therefore about 10 mW (20%) lighter than steady operation at the workload's turn length. Against the steady window the table loading takes 7.3 mW less in the filter groups' multipliers and accumulators, which multiply by zero taps, 2.8 mW less in the filter sum, 3.3 mW in the tap memories, 2.0 mW in the delay memory, 0.9 mW in the correction unit, 0.6 mW in the shadow and active taps and 0.65 mW in the interpolator. The per-turn part (tap memory reads, the interpolator pass, the shadow writes and the swap) is about 4.7 mW at 101 cycles a turn, or 3.6 nJ a turn, so it falls to 0.46 mW at 256 slices and rises to 5.9 mW at 20 slices.

The stimulus data is heavier than operation. The monitor pipeline takes 3.79 mW, of which 1.49 mW is the clock pins of its 256 flops and 2.30 mW follows the data, so every 0.1 toggles per bit per cycle below the bench's 0.5 takes 0.46 mW off (1.15 mW at 0.25). The drive path (``drive_q``, ``result_q``, ``dac_q`` and the drive and DAC port buffers) has about 0.45 mW that follows the drive data, of which a smooth drive would save most. The beam words are random within the bunches, and real beam data was not tried. Glitches are not counted, since the activity comes from a run without cell delays, and the multipliers would add most of them. The test clock runs at 25 MHz through the whole run, which costs 0.01 mW in its input buffer.

Candidate recoveries
--------------------

Each candidate keeps the function at the ports. The savings take the sign-off table of run 21 and its idle flop cost of 5.80 uW a ``core_clk`` flop (2.90 uW at the lane clock rate), the clock leaf buffers in proportion to their loads, and 2 uW for each new clock gate. The flop part would be about half in the separate power calculation. None of them was implemented. Candidates 1 to 3 move flops onto new gated clocks, which changes the clock tree that the frozen check of the ECO holds, so they belong to the next full implementation.

.. list-table::
   :header-rows: 1
   :widths: 4 30 26 40

   * - rank
     - change
     - saving
     - cost, risk and what would show it
   * - 1
     - Clock gates on the interpolator's blend pipeline (``previous_q``, ``low_q``, ``difference_q``, ``blend_q``, ``last_q``, ``first_q``, 642 flops), open from the accepted marker until the last shadow write (about 18 cycles), and on the output register of each tap memory (288 flops), open in the cycle after a read.
     - (3.577 + 0.947 leaf) x (1 - 0.075) - 0.012 = 4.17 mW, plus (1.460 + 0.436) x (1 - 0.044) - 0.012 = 1.80 mW, so 6.0 mW on run 21 and 5.7 mW in the steady window. About 6.5 mW at 256-slice turns.
     - Twelve gates and their enables, with no new path near the period. Outside a pass the pipeline would hold stale values where it now recomputes them, so the registers no longer match the RTL's one for one and the equivalence needs a sequential proof. Shown by the bench, the equivalence check and a sign-off power run on a layout with the change.
   * - 2
     - Clock gates on the filter sum tree and its output register (``u_fir_sum``, 390 flops), each level open only in the cycle that holds a finished slice.
     - (2.264 + 0.552 leaf) x (1 - 0.25) - 0.008 = 2.1 mW, in both windows. Less toggling in levels 2 and 3 adds up to about 0.5 mW more, not counted.
     - Four gates. ``y0``, ``y1`` and the saturation event are used only in the valid cycle, which must be kept exactly when the gate opens. Same proof and evidence as 1.
   * - 3
     - Enable flops on gated clocks in place of their hold multiplexers: the delay memory's output register and the correction unit's ``current_q``, ``next_q`` and ``hold_q`` (128 flops, duty 0.10 in the run and 0.25 in operation), and the 32 lane buffer entries (256 flops, one write in 8 lane cycles).
     - (0.692 + 0.191) x (1 - 0.104) - 0.006 = 0.79 mW, plus (0.654 + 0.208) x (1 - 0.125) - 0.032 = 0.72 mW, so 1.5 mW on run 21 and 1.4 mW in the steady window.
     - 35 gates, 32 of them in the lane clock domains beside the Gray pointer logic, whose bounds must be checked again. Shown by the bench, the own Gray bus check and a sign-off power run.
   * - 4
     - Write and read enables of every SRAM qualified by its memory enable. In release 1.1 ``A_WEN`` of the tap memories is high in 94.7% of cycles, idle ones included, because it follows the write flag of the last register command, and the delay memory holds ``A_REN`` high, which costs 0.515 and 0.302 pJ a clock edge by the macro's model.
     - 0.412 mW (tap memories) + 0.037 mW (delay memory) = 0.45 mW on run 21, by the model's state probabilities. About 0.4 mW in the steady window.
     - Fourteen AND gates on pins that are not near the period, and no change where the memory enable is high, which alone decides an access. Small enough for a functional ECO. Shown by a sign-off power run, with the macro pins' activity.
   * - 5
     - A ``core_clk`` tree with about 8 sinks a leaf buffer instead of 4.2.
     - The 763 ungated leaf buffers take 2.139 mW of internal power, so halving them saves about 1.1 mW. Longer leaf wires take some of it back.
     - A new clock tree and so a new layout, with skew (0.179 ns against 0.6) and insertion delay (1.678 against 2.7 ns) to be closed again and hold repaired again. Shown by a full sign-off run.

Operand isolation of the multipliers is not supported by the breakdown. Each multiplier serves four taps in four cycles and its product bits toggle in 21% of cycles, so it has no idle cycle in operation, and while the taps are zero its group already takes about half. The monitor pipeline must pass a word every cycle without a valid flag, so it keeps its 3.79 mW. Smaller repair buffers would save little, because all repair, hold and port buffers together take 1.9 mW.

What was checked
----------------

``make power-breakdown POWER_RUN=build/signoff/power11`` and the script on ``build/signoff/full`` both passed, with units, classes and kinds within 0.1% of 42.422 mW. It was seen to fail on three bad copies of the run: a line of the table cut short (``instances.tsv:5000: cannot parse (5 fields)``), the run's ``report.json`` removed (``missing``), and 1 mW added to the delay memory (``sum of the units 43.4220 mW against 42.4220 mW``). Each gave POWER BREAKDOWN FAIL and a non-zero exit.

The power check was not run again. No window was set in the power section of the sign-off configuration, so the window figures are estimates from the separate simulation and power calculation, whose flop internal power differs from sign-off's as stated above. The simulator's random draws differ from sign-off's run, so the monitor words and lane phases differ, while the edges, markers, accesses and enable counts are the same. No ordinary-operation stimulus (phase detector data, smooth drive, a real beam) was simulated, glitch power was not estimated, and none of the candidates was implemented, timed or proven equivalent.
