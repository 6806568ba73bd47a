# blff

`blff` is the bunch-by-bunch beam-loading feedforward block of an LLRF controller for a rapid-cycling proton synchrotron. It closes four recovered lane clocks, their elastic buffers and deskew into one core clock, 133 MHz or 150 MHz by speed grade, sums the beam current into 30 ns slices, filters them with the inverse cavity impulse response of two cavity channels, and subtracts the result of one turn earlier from each channel's drive. The block is placed flat on IHP SG13G2. The 24-tap releases have about 27,000 cells after synthesis, over 1,000 spare cells and seven SRAMs; the 32-tap derivative, release 3.3, has 35,473 cells and nine SRAMs.

![routed layout of release 3.3](doc/images/blff_routed_3_3.png)

The routed layout of release 3.3 (run 61, commit 299ef2f, DEF MD5 77779c83), in release 1.4's die of 1,920.96 x 1,220.94 um. Tap memories 0, 1 and 2 stand in the north row from west to east and 5, 6 and 7 in the south row from east to west, pins facing the array. Memories 3 and 4 stand back to back between the rows, west of the corridor, and the delay memory stands 10 um in from the east edge, across the drive and DAC pin column. The lanes are at the west edge, and the monitor corridor runs from north to south between memories 1 and 2 and between 6 and 5. Supply straps are left out of the picture.

![filled region of release 3.1](doc/images/blff_fill_3_1.png)

A region of 45 x 30 um of release 3.1's GDS at (1,300, 400) um (``flow/fill/picture.py`` on the GDS of run 56, commit 79bccba). Wires are solid and fill is hatched: Metal2 blue, Metal3 green, Metal4 yellow, Metal5 red, TopMetal1 violet. Release 3.3's fill is made by the same stage.

## Status

Release 3.3 is release 3.2 with two RTL mends, laid out again: a turn that holds a slice shorter than four edges after a ``RELEASE`` write is now counted in slices, so ``TURN_LENGTH``, ``STATUS`` bit 4 and the read pass are right, and a register read caught by a core reset can no longer hand ``reg_rdata`` a mix of old and new bits with ``reg_ack`` high (plan, section Release 3.3, and runs 60 and 61). Its die, pins, pin order, supply straps, feed points, memory places and fill are release 3.2's. The flow keeps a hold margin of 0.13 ns in place of 0.1 ns, and hangs clock gates only on scan enable leaves that carry the enable true.

What is closed:

- SIGNOFF PASS on ``blff-taps32`` with the record added, 29 passed, from a full run with ``--record`` on the unfilled GDS (run 61, layout of commit 299ef2f), with the equivalence of the final netlist to the synthesized one and to the RTL, the bench on the final netlist (24 of 24) and DRC with the kit's main deck and LVS. The density run with the kit's extra and density rules on the filled GDS: SIGNOFF OPEN with TM2.c alone, 28 passed (run 61).
- Both faults have a test of the project's own that failed on release 3.2's RTL and passes after the mend, in ``make ci-units`` (run 60): ``turn_length_tb`` (71 failed before at 24 and at 32 taps, 388 passed after) and ``reg_reset_race_tb`` (2,761 of 21,120 reads copied less than a ``cfg_clk`` period after a change of the core's read data, least 0.087 ns, before; none after, least 90.053 ns). Review row L1 is mended.
- Mutants 30 of 30 and 19 of 20 in control. The survivor (``pass_open_q`` inverted at the turn start) is caught by ``turn_length_tb`` (``make unit-turn_length_mutant``, 5 failures at each tap count).
- The fill-timing rule on release 3.3's layout: every class keeps its loss within a fifth of its slack (FILL TIMING PASS, 18 classes, run 61).
- The scan enable check: every ``SCE`` pin of the final netlist reaches ``scan_en`` through an even count of inverters (6,515 pins), and the check fails on release 3.3's first layout and on its fault (run 61).
- CI from a fresh clone with an empty home folder: 10 steps passed, 0 failed, in 559 s at 2f7b813.

- `make release` in a fresh clone of 08e0137 with an empty build folder (run 62, THREADS=4): exit 0 after 5,266 s. The same layout (CHECKSUMS PASS, DEF MD5 77779c83); SIGNOFF PASS on `blff-taps32` with the filled GDS and the release bars, 30 passed with the lock and the record, in 1,330 s; the density run SIGNOFF OPEN with TM2.c alone, 29 passed with its record, OPEN ITEMS PASS; the fill-timing rule, the fill check, the density report, the supply grid at the fast corner within the LEF's DC limits (worst ratio 0.243), the feed points, views, SPEF, models, and the LEF and pin order against release 1.4's; clock trees, Gray buses, four-state reset, scan shift over 8 chains, spares, the scan enable check and the power breakdown; and the faults of every check.

What stays open:

- The clock screen, an estimate, puts clock nets of ``core_clk`` over the DC average limit, worst 2.50 times on the root net, 32 of 1,529 nets over 1 (run 62). The tree was not changed.
- The fill's coupling is in no view: sign-off's extraction, the SPEF and the models read the database without fill.
- The 24-tap releases (2.1, 2.0, 1.4) keep their layouts and the faults that releases 3.2 and 3.3 mend. The head's RTL at 24 taps passes the locked bench, the unit benches and the equivalence check of release 2.0's flow through scan stitching, but is not laid out to GDS.
- The filter groups are not beside their tap memories (review row F1), the derivative's LEF and models have not been used in a chip, and its floorplan script and check repeat most of release 1.3's.
- The turn length bench checks the registers from edge B + 8 on, not exactly at B + 1, and covers no turn with two grid moves. The register read bench reads one register only, without table reads, writes or ``cfg_rst_n`` (run 60). A read pass that starts before a ``RELEASE`` write moves the boundary slice takes the new length and validity at the turn start, so words read before it follow the marker's grid, as the interface specification states.
- Carried over from release 1.4: the one argued step in the correction unit's comparison with release 1.1, the overrun event in the cycle of a clear shown only by its unit test, ``STATUS`` bit 4 unknown in the model through an outage, the interpolator proof's latch model, the macro saving resting on the macro model, steady power an estimate without glitch, and the decap capacitance an estimate. The comparisons with release 1.1 belong to release 1.4 and run at commit 44c9f4c.

| release | commit | built by | layout |
|---|---|---|---|
| 3.3, mended RTL, filled | 08e0137 | `make release` (`make taps32-fill` for the GDS alone), which checks DEF MD5 77779c83 | `build/taps32`, GDS in `build/taps32/fill` |
| 3.2 | 539c8b3 | `make release` in a clone of commit 539c8b3, which checks DEF MD5 e60500f0 | as that commit's README gives |
| 3.1, 3.0, 2.1, 2.0, 1.4, 1.3 | 79bccba, 57c938d, 9efea66, 8da1f01, 2e21490, 313deb7 | `make release`, `make release-3.0`, `make release-2.1`, `make release-2.0`, `make release-1.4`, `make release-1.3` in a clone of commit 44c9f4c | as that commit's README gives |

No locked limit misstates the requirements. The one pending row is `blff-taps32-density:drc:rule/TM2.c`: TopMetal2 belongs to the chip, so the block draws nothing on it, and its density of 0% stands against the kit's minimum of 25% until the chip fills it.

### Release 3.3

| target | limit | release 3.3 | release 3.2 | commit | run |
|---|---|---|---|---|---|
| `make release` from a fresh clone | exit 0, every step | exit 0 after 5,266 s | exit 2 on the spare check (corrected) and the fill-timing rule | 08e0137 | 62 |
| sign-off on `blff-taps32`, record added | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 29 passed | 299ef2f | 61 |
| sign-off on `blff-taps32` with the filled GDS and the release bars | SIGNOFF PASS | SIGNOFF PASS, 30 passed, 1,330 s | SIGNOFF PASS, 30 passed | 08e0137 | 62 |
| sign-off on `blff-taps32-density` | every rule of the kit passing but TM2.c | SIGNOFF OPEN with TM2.c alone, 29 passed; OPEN ITEMS PASS | the same | 08e0137 | 62 |
| density over the die / least in an 800 um window, Metal2 to Metal5 | 35 to 60% / 25 to 75% | 37.98, 37.18, 39.76, 40.20% / 35.97, 30.43, 30.05, 28.73% | 37.78, 36.89, 39.32, 40.17% / 35.97, 29.44, 28.26, 30.37% | 08e0137 | 62 |
| supply grid at the fast corner, worst ratio to the LEF's DC limit | at most 1 | 0.243 (Metal1) | 0.253 | 08e0137 | 62 |
| timing with the fill, by class | every slack at least 0, each loss within a fifth of its slack | FILL TIMING PASS, 18 classes; largest losses 0.178 of 0.349 ns (setup into memory inputs) and 0.034 of 0.285 ns (hold, drive ports) | the filter groups' hold 0.022 of 0.101 ns, over its fifth | 299ef2f, 08e0137 | 61, 62 |
| `core_clk` skew and insertion, slow / fast | 0.6 and 2.7 ns | 0.146 and 1.853 / 0.071 and 0.804 ns | 0.227 and 1.911 / 0.095 and 0.803 ns | 08e0137 | 62 |
| `rx_clk` skew and insertion, slow, worst | 0.5 and 2.7 ns | 0.033 and 1.129 ns | 0.050 and 1.127 ns | 08e0137 | 62 |
| Gray buses, latest and spread, slow / fast | 6.0 and 1.5 ns | 2.384 and 0.433 / 0.992 and 0.158 ns | 2.878 and 0.681 / 1.201 and 0.259 ns | 08e0137 | 62 |
| hand-off views | pass | VIEWS, SPEF and models PASS; LEF and pin order equal release 1.4's; 1,675 and 1,646 of 1,690 arcs moved against release 1.4's | the same checks passed | 08e0137 | 62 |
| setup slack, function mode, slow / typical / fast | at least 0 | +0.544 / +2.136 / +2.550 ns | +0.683 / +2.432 / +2.710 ns | 299ef2f | 61 |
| setup slack, shift mode, slow / typical / fast | at least 0 | +17.263 / +17.860 / +18.169 ns | +17.211 / +17.808 / +18.135 ns | 299ef2f | 61 |
| hold slack, function mode, slow / typical / fast | at least 0 | +0.289 / +0.172 / +0.092 ns | +0.338 / +0.189 / +0.099 ns | 299ef2f | 61 |
| hold slack, shift mode, fast | at least 0 | +0.092 ns | +0.092 ns | 299ef2f | 61 |
| power, workload at 7.518 ns (typical corner) | at most 40.0 mW (goal) | 37.471 mW; the eight filter groups 15.408 mW | 37.385 mW | 299ef2f | 61, 62 |
| static drop, worst rail | 3% | 0.18% (2.18 mV) | 0.19% (2.29 mV) | 299ef2f | 61 |
| cells after synthesis; flops | at most 64,000 | 35,473; 6,270 | 35,474; 6,286 | 299ef2f | 60, 61 |
| utilization at the floorplan | reported | 58.83% | 58.55% | 299ef2f | 61 |
| wire | reported | 2.445 m | 2.479 m | 299ef2f | 61 |
| global route overflow at the start of detailed routing; router markers | 0; none | 0; 0 | 0; 0 | 299ef2f | 61 |
| DRC, LVS, antennas, routing | clean | clean | clean | 299ef2f | 61 |
| equivalence of the final netlist with the synthesized one and the RTL | proved | PASS (6 of 6, 7 of 7); failed on the layout before the leaf fix, 42 registers | PASS | 299ef2f | 61 |
| scan enable pins on `scan_en` with an even count of inverters | every pin | 6,515 of 6,515 | not checked | 299ef2f | 61, 62 |
| lane latency; swap latency at the shortest turn; throughput | 28 cycles, spread 0; 64 cycles; 1 a cycle | 21, spread 0; 64; 1 | the same | 299ef2f | 61 |
| turn length, validity and read pass after ``RELEASE`` writes, 24 and 32 taps | as the interface specification | 388 passed, 0 failed at each tap count | 71 failed at each | 9c6ad25 | 60 |
| time from a change of the core's read data to the port's copy, 21,120 reads across a core reset | at least one `cfg_clk` period | least 90.053 ns, 0 failed | least 0.087 ns, 2,761 failed | a6ef863 | 60 |
| coverage, lines and branches | 90% | 99.724% and 99.672% | 99.721% and 99.66% | 299ef2f | 61 |
| mutants, all and control | 85% and 70% | 30 of 30, 19 of 20; the survivor caught by `turn_length_tb` | 30 of 30, 19 of 20 | 299ef2f | 61 |
| locked testbench at 24 and 32 taps, and gate-level at 32 taps | passes | 21 of 21 items each; 24 of 24 | the same | 299ef2f | 60, 61 |
| CI from a clean clone, empty home folder | passes | 10 passed, 0 failed, 559 s | 10 passed, 468 s | 2f7b813 | 62 |

### Release 3.2

Release 3.2 is built at commit 539c8b3. Its two open items at that commit, the fill-timing rule on the filter groups' hold and review row L1, and the turn length fault are closed by release 3.3. The table gives the figures of its own runs.

| target | limit | release 3.2 | release 3.1 | commit | run |
|---|---|---|---|---|---|
| sign-off on `blff-taps32`, record added | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 28 passed (release 3.0's record run) | 9087c3a | 59 |
| `make release` from a fresh clone | exit 0, every step | exit 2 after 5,999 s at 52aec84: every step passed but the spare check (corrected at 49e6039, then passed) and the fill-timing rule on the filter groups' hold | exit 2 on a missing record row | 52aec84 | 59 |
| sign-off on `blff-taps32` with the filled GDS and the release bars | SIGNOFF PASS | SIGNOFF PASS, 30 passed, 1,548 s | SIGNOFF PASS, 30 passed | 52aec84 | 59 |
| sign-off on `blff-taps32-density` | every rule of the kit passing but TM2.c | SIGNOFF OPEN with TM2.c alone, 29 passed; OPEN ITEMS PASS | the same, 28 passed | 52aec84 | 59 |
| density over the die / least in an 800 um window, Metal2 to Metal5 | 35 to 60% / 25 to 75% | 37.78, 36.89, 39.32, 40.17% / 35.97, 29.44, 28.26, 30.37% | 37.72, 37.66, 39.77, 40.47% / 36.29, 32.79, 30.11, 29.27% | 52aec84 | 59 |
| supply grid at the fast corner, worst ratio to the LEF's DC limit | at most 1 | 0.253 (Metal1) | 0.302 | 52aec84 | 59 |
| timing with the fill, by class | every slack at least 0, each loss within a fifth of its slack | every slack at least 0; the filter groups' hold loses 0.022 of 0.101 ns (fifth 0.020), every other class within its fifth | within, largest loss 0.203 of 0.253 ns | 52aec84 | 59 |
| `core_clk` skew and insertion, slow / fast | 0.6 and 2.7 ns | 0.227 and 1.911 / 0.095 and 0.803 ns | 0.212 and 2.013 / 0.127 and 0.903 ns | 52aec84 | 59 |
| `rx_clk` skew and insertion, slow, worst | 0.5 and 2.7 ns | 0.050 and 1.127 ns | 0.038 and 1.111 ns | 52aec84 | 59 |
| Gray buses, latest and spread, slow / fast | 6.0 and 1.5 ns | 2.878 and 0.681 / 1.201 and 0.259 ns | 2.345 and 0.572 / 0.980 and 0.224 ns | 52aec84 | 59 |
| hand-off views | pass | VIEWS, SPEF and models PASS; LEF and pin order equal release 1.4's; 1,676 and 1,645 of 1,690 arcs moved against release 1.4's | VIEWS PASS | 52aec84 | 59 |
| setup slack, function mode, slow / typical / fast | at least 0 | +0.683 / +2.432 / +2.710 ns | +0.661 / +2.118 / +2.535 ns | 9087c3a | 59 |
| setup slack, shift mode, slow / typical / fast | at least 0 | +17.211 / +17.808 / +18.135 ns | +17.097 / +17.751 / +18.096 ns | 9087c3a | 59 |
| hold slack, function mode, slow / typical / fast | at least 0 | +0.338 / +0.189 / +0.099 ns | +0.270 / +0.146 / +0.070 ns (both modes) | 9087c3a | 59 |
| hold slack, shift mode, fast | at least 0 | +0.092 ns | | 9087c3a | 59 |
| recovery of the memory side's reset and removal of the core reset, slow | at least 0 | +0.715 and +0.681 ns | | 9087c3a | 59 |
| power, workload at 7.518 ns (typical corner) | at most 40.0 mW (goal) | 37.385 mW | 36.908 mW | 9087c3a | 59 |
| static drop, worst rail | 3% | 0.19% (2.29 mV) | 0.17% (2.04 mV) | 9087c3a | 59 |
| cells after synthesis (sign-off's count); flops | at most 64,000 | 35,474; 6,286 | 34,040; 6,333 | 9087c3a | 58, 59 |
| utilization at the floorplan | reported | 58.55% | 58.08% | 9087c3a | 58 |
| wire | reported | 2.479 m | 2.331 m | 9087c3a | 59 |
| global route overflow at the start of detailed routing; router markers | 0; none | 0; 0 | 0; 0 | 9087c3a | 58 |
| DRC, LVS, antennas, routing | clean | clean | clean | 9087c3a | 59 |
| lane latency; swap latency at the shortest turn; throughput | 28 cycles, spread 0; 64 cycles; 1 a cycle | 21, spread 0; 64; 1 | the same | 9087c3a | 59 |
| read of a lane entry to its writes, ``RELEASE`` 13 to 20, every launch phase | at least one core cycle less the trees' insertion difference | at least 6,618 ps at 7.518 ns (0 ps before the mend) | 0 ps at ``RELEASE`` 20 | 16c9e21 | 57 |
| memory inputs changing between clock edges at a core reset, 362 instants | none | 0 (5,068 before the mend) | 5,068 | 09fca7f | 57 |
| coverage, lines and branches | 90% | 99.721% and 99.66% | 99.710% and 99.645% | 9087c3a | 59 |
| mutants, all and control | 85% and 70% | 30 of 30, 19 of 20 | 29 of 30, 19 of 20 | 9087c3a | 59 |
| locked testbench at 24 and 32 taps, and gate-level at 32 taps | passes | 21 of 21 items each; 24 of 24 | the same | 9087c3a | 57, 59 |
| CI from a clean clone, empty home folder | passes | 10 passed, 0 failed, 468 s; again 511 s | 11 passed, 563 s | e9cf583; 611e9c3 | 59 |

### Release 3.1

Releases 3.1 and earlier are built at commit 44c9f4c. Their tables give the figures of their own runs.


| target | limit | release 3.1 | release 3.0 | commit | run |
|---|---|---|---|---|---|
| sign-off on `blff-taps32` with the filled GDS | SIGNOFF PASS with the release bars | SIGNOFF PASS, 30 passed, in 1,338 s | SIGNOFF PASS, 30 passed, unfilled GDS | 79bccba | 56 |
| sign-off on `blff-taps32-density` | every rule of the kit passing but TM2.c | every DRC rule but TM2.c passed, extra and density rules included; SIGNOFF OPEN with TM2.c alone in the record run, 28 passed; in the release run the record check had no row yet | not run | 79bccba | 53, 56 |
| density over the die / least in an 800 um window, Metal2 to Metal5 | 35 to 60% / 25 to 75% | 37.72, 37.66, 39.77, 40.47% / 36.29, 32.79, 30.11, 29.27% | 14.81, 17.06, 17.15, 13.95% / 9.43, 10.89, 10.38, 12.26% | 79bccba | 53 |
| density over the die, Activ, GatPoly, Metal1, TopMetal1 | 35 to 55, at least 15, 35 to 60, 25 to 70% | 38.87, 23.94, 40.28, 31.99% | 36.46, 22.48, 37.53, 5.52% | 79bccba | 53 |
| TopMetal2 | the chip's | no shape | no shape | 79bccba | 56 |
| fill check and its faults | pass; each fault fails in its own item | FILL CHECK PASS; FILL CHECK FAULTS PASS | | 79bccba | 56 |
| supply grid at the fast corner, worst ratio to the LEF's DC limit | at most 1 | 0.302 (Metal1), vias 0.044, Metal4 0.001, Metal5 0.003, TopVia1 0.032, TopMetal1 0.012 | 0.286 (Metal1, typical corner) | 79bccba | 55 |
| clock nets, RMS screen | estimate | 3.12 on the `core_clk` root, 33 nets over 1; every `rx_clk` and `cfg_clk` net under 0.76 | | 79bccba | 55 |
| timing with the fill, by class | every slack at least 0, each loss within a fifth of its slack | least setup +0.535 ns (filter sum), least hold +0.095 ns; largest loss 0.203 of 0.253 ns (paths into the memories' inputs) | +0.589 and +0.078 ns | 79bccba | 54 |
| everything of release 3.0 | unchanged | DEF MD5 eb181f31, netlist, LEF, models, pins and pin order; setup +0.661, hold +0.070 ns, 36.908 mW | the same | 79bccba | 56 |
| earlier releases from the head | exit 0 with their checksums | `make release-3.0` exit 0 in 1,445 s, eb181f31; `make release-2.1` exit 0 in 1,696 s, 53a12f5a; `make release-2.0` exit 0 in 1,612 s, 06dd944a; `make release-1.4` exit 0 in 1,771 s, 5e0d7061 and 5c7bb206 | | 7462c0f, 79bccba | 56 |

### Release 3.0

| target | limit | release 3.0 | release 1.4 | commit | run |
|---|---|---|---|---|---|
| sign-off on `blff-taps32`, record added, the kit's extra DRC rules included | SIGNOFF PASS | SIGNOFF PASS, 28 passed (lock not applicable in the copy it ran in) | SIGNOFF PASS on `blff-eco`, 30 passed | 657fd7b | 50 |
| `make release` from a fresh clone | exit 0, every step | exit 0, 1,947 s: SIGNOFF PASS with the release bars (30 passed), own checks, power breakdown, feed points, views, LEF and pin order against release 1.4's, and the faults of the new checks | exit 0, 1,700 s | 57c938d | 51 |
| `make release-2.1`, `make release-2.0` and `make release-1.4` from fresh clones of the head | exit 0 with their checksums | `make release-2.1`: exit 0 after 1,487 s, SIGNOFF PASS on `blff-fast` (30 passed), 53a12f5a; `make release-2.0`: exit 0 after 1,497 s, SIGNOFF PASS on `blff-compact` (30 passed), 06dd944a; `make release-1.4`: exit 0 after 2,262 s, SIGNOFF PASS on `blff-eco` (31 passed), 5e0d7061 and 5c7bb206 | | 57c938d, e31e81e | 51 |
| clocks | `core_clk` 7.518 ns, `rx_clk` 15.036 ns, `cfg_clk` and shift 40 ns; setup uncertainty 3%, hold 50 ps, 5% OCV | as the limit (sign-off's sdc and clocks checks) | the same | 657fd7b | 50 |
| setup slack, function mode, slow / typical / fast | at least 0 | +0.661 / +2.118 / +2.535 ns | +0.811 / +2.272 / +2.621 ns | 657fd7b | 50 |
| setup slack, shift mode, slow / typical / fast | at least 0 | +17.097 / +17.751 / +18.096 ns | +17.126 / +17.754 / +18.088 ns | 657fd7b | 50 |
| hold slack, both modes, slow / typical / fast | at least 0 | +0.270 / +0.146 / +0.070 ns | +0.264 / +0.160 / +0.083 ns | 657fd7b | 50 |
| worst paths by class, slow setup (flow's extraction) | at least 0 | filter sum +0.589, filter groups +0.627, lanes and deskew +0.652, memory reads +0.725, interpolator control +0.995 ns | filter sum +0.818, filter groups +0.827, lanes and deskew +0.792, memory reads +1.098, interpolator control +1.044 ns | 657fd7b | 50 |
| port slack, slow setup (flow's extraction) | at least 0 | `tm_*` +1.377, `mon_in` +2.277, `drive` +2.378, `mon_out` +2.400, `dac` +2.805 ns | `tm_*` +1.741, `mon_in` +2.387, `drive` +2.451, `mon_out` +2.828, `dac` +3.217 ns | 657fd7b | 50 |
| `core_clk` skew and insertion, slow / fast | 0.6 and 2.7 ns | 0.212 and 2.013 / 0.127 and 0.903 ns | 0.226 and 1.895 / 0.100 and 0.820 ns | 657fd7b | 50 |
| `rx_clk` skew and insertion, slow, worst | 0.5 and 2.7 ns | 0.038 and 1.111 ns | 0.054 and 1.139 ns | 657fd7b | 50 |
| Gray buses, latest and spread, slow / fast | 6.0 and 1.5 ns | 2.345 and 0.572 / 0.980 and 0.224 ns | 2.906 and 0.580 / 1.210 and 0.230 ns | 657fd7b | 50 |
| lane latency over twenty restarts; swap at the shortest turn; throughput | 28 cycles, spread 0; 64 cycles; 1 a cycle | 21, spread 0; 64; 1 | the same | 657fd7b | 50 |
| power, workload at 7.518 ns (typical corner) | at most 40.0 mW (goal) | 36.908 mW: clock 7.99, flops 19.49, logic 9.05, SRAMs 0.38; the eight filter groups 14.94 | 32.586 mW: clock 7.05, flops 17.55, logic 7.60, SRAMs 0.40 | 657fd7b | 50 |
| die area, outline, pins, pin order | release 1.4's | 2,345,377 um2; LEF outline and pins and the pin order equal release 1.4's (LEF PASS, PIN ORDER PASS) | 2,345,377 um2 | 657fd7b | 50 |
| utilization at the floorplan / in sign-off | reported; release 1.4's die in place of the 46% start | 58.08% / 62.5% | 45.76% / 49.7% | 657fd7b | 49, 50 |
| cells after synthesis; standard cells in the rows | at most 64,000; plan's estimate about 34,500 and 780,000 um2 | 34,040 (6,333 flops); 765,287 um2 | 26,731 at 24 taps; 624,901 um2 | 657fd7b | 49, 50 |
| cell density of the logic by region, 8 x 5 regions | reported | 10% to 64%, 49.8% over the core | | 657fd7b | 50 |
| wire | reported | 2.331 m | 1.912 m | 657fd7b | 50 |
| static drop, worst rail | 3% | 0.17% (2.04 mV) | 0.19% (2.23 mV) | 657fd7b | 50 |
| DRC, LVS, router markers, antennas | none | clean | clean | 657fd7b | 50 |
| global route overflow at the start of detailed routing | 0 | 0 | 0 | 657fd7b | 49, 50 |
| spare groups; site of every row to the nearest group | release 2.1's rule: at most 200 um over every row | 62 groups, 992 cells; 186.14 um; no gate above a spare flop | 57 groups, 912 cells; 190.98 um between the rows | 657fd7b | 50 |
| decap capacitance (release 1.3's estimate) | at least 1.0 nF | 2.59 nF in 93.5% of the free sites | 3.77 nF in 96.1% | 657fd7b | 50 |
| eight scan chains, stitched by location | shift on the final netlist | 803 to 814 flops a chain, SCAN SHIFT PASS | 660 to 679 | 657fd7b | 50 |
| locked testbench at 7.518 ns on the derivative's cases | passes on the RTL and the synthesized and final netlists | 12 runs pass on the RTL; gate-level runs pass on both netlists (24 of 24 items) | 12 runs on the locked cases | 657fd7b | 48, 50 |
| the derivative's cases | the locked generator at 32 taps with only what the tap count changes restated; the locked cases at 24 taps | equal at both tap counts; the comparison fails on a changed deadline and on the probe left at zero | | 33d6a4f | 48 |
| line and branch coverage | 90% | 99.710% and 99.645% | 99.711% and 99.647% | 657fd7b | 48, 50 |
| mutants, sign-off seed | 85% of all, 85% of control; every survivor with a better test or a proof | 29 of 30 and 19 of 20; both survivors proved equivalent on the 32-tap units (`make taps32-mutant-proofs`, 8 of 8) | 29 of 30 and 19 of 20 | 1fb8959 | 48 |
| RTL changes | only where logic depth at 32 taps limits a path | none | | 657fd7b | 50 |
| hand-off views | pass | VIEWS, SPEF and models PASS; 1,685 and 1,679 of 1,690 arcs moved against release 1.4's | | 657fd7b | 50 |
| `make signoff` from a fresh clone | releases 3.0, 2.1, 2.0 and 1.4 pass | exit 0, 6,433 s: SIGNOFF PASS on `blff-taps32` (30), `blff-fast` (30), `blff-compact` (30) and `blff-eco` (31), own checks, masks, power breakdowns | exit 0, 4,897 s (2.1, 2.0 and 1.4) | 74cbcbf | 52 |
| CI from a clean clone, empty home folder | passes, about 20 minutes | 10 passed, 0 failed, 1,029 s beside the sign-off runs; again at 3e6559d, 588 s alone | 9 passed, 355 s (release 2.1) | 74cbcbf | 51 |

### Release 2.1

![routed layout of release 2.1](doc/images/blff_routed_2_1.png)

The routed layout of release 2.1 (run 45, commit f31f895) on release 2.0's die of 1,330.56 x 1,319.22 um. Memories 0 and 5 stand at the west ends of the north and south rows, memories 1 to 4 and the delay memory in a column flush with the east edge, and the monitor corridor runs between them from north to south. The thin grey strips along the memories' pin edges are the read regions that hold each memory's output register. The lanes are at the west edge and the drive and DAC pins at the east edge beside the delay memory. Supply straps are left out of the picture.

Release 2.1 is commit 9efea66, whose design inputs are those of f31f895, the 150 MHz speed grade of release 2.0: the same function, ports, registers, outline, pins, pin order and memory places, with `core_clk` at 6.65 ns and each `rx_clk` at 13.3 ns. Its case set comes from the locked case generator with the register port's cycle constants restated for 6.65 ns (run 43), and its flow is release 2.0's with read regions, the memories' clock pins one buffer up the tree, Metal2 at 0.2 in global routing and a spare group in each end of the corridor (`flow/fast`, `fast.mk`, run 44). It was released by `make release` at 9efea66 (exit 0 after 1,148 s, run 46); from release 3.0 on, `make release-2.1` rebuilds it and checks its DEF checksum.

| target | limit | release 2.1 | release 2.0 | commit | run |
|---|---|---|---|---|---|
| sign-off on `blff-fast`, record added, the kit's extra DRC rules included | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF PASS on `blff-compact`, 29 passed | f31f895 | 45 |
| `make release` from a fresh clone | exit 0, every step | exit 0, 1,148 s: SIGNOFF PASS with the release bars (29 passed), own checks, power breakdown, feed points, views, LEF and pin order against release 2.0's, and the faults of the new checks | exit 0, 988 s | 9efea66 | 46 |
| `make release-2.0` and `make release-1.4` from a fresh clone of the head | exit 0 with their checksums | `make release-2.0`: exit 0 after 1,351 s, SIGNOFF PASS on `blff-compact` with the release bars (29 passed), DEF MD5 06dd944a; `make release-1.4`: exit 0 after 2,106 s, SIGNOFF PASS on `blff-eco` (30 passed), 5e0d7061 and 5c7bb206 | | f31f895 | 46 |
| clocks | `core_clk` 6.65 ns, `rx_clk` 13.3 ns, `cfg_clk` and shift 40 ns; setup uncertainty at least 0.226 and 0.451 ns, hold 50 ps, 5% OCV | as the limit (sign-off's sdc and clocks checks) | 7.518 and 15.036 ns | f31f895 | 45 |
| setup slack, function mode, slow / typical / fast | at least 0 | +0.482 / +1.438 / +1.748 ns | +0.744 / +2.317 / +2.616 ns | f31f895 | 45 |
| setup slack, shift mode, slow / typical / fast | at least 0 | +16.946 / +17.655 / +18.038 ns | +16.688 / +17.550 / +18.048 ns | f31f895 | 45 |
| hold slack, both modes, slow / typical / fast | at least 0; keep release 2.0's +0.083 ns at the fast corner | +0.344 / +0.184 / +0.094 ns | +0.213 / +0.138 / +0.083 ns | f31f895 | 45 |
| worst paths by class, slow setup | at least 0 | filter groups +0.303, interpolator control +0.395, filter sum +0.439, memory reads +0.494 ns (flow's extraction) | memory reads +0.765, filter groups +0.692 ns | f31f895 | 44 |
| port slack, slow setup | at least 0 | `tm_*` +0.905, `mon_in` +1.362, `drive` +1.610, `mon_out` +1.765, `dac` +2.313 ns (flow's extraction) | `tm_*` +1.797, `mon_in` +2.463 ns | f31f895 | 44 |
| `core_clk` skew and insertion, slow / fast | 0.6 and 2.7 ns | 0.397 and 1.907 / 0.200 and 0.832 ns | 0.207 and 1.915 / 0.110 and 0.829 ns | f31f895 | 45 |
| `rx_clk` skew and insertion, slow, worst | 0.5 and 2.7 ns | 0.046 and 1.153 ns | 0.100 and 1.129 ns | f31f895 | 45 |
| Gray buses, latest and spread, slow / fast | 6.0 and 1.5 ns | 2.368 and 0.538 / 0.986 and 0.156 ns | 2.005 and 0.360 / 0.832 and 0.141 ns | f31f895 | 45 |
| lane latency over twenty restarts; swap at the shortest turn; throughput | 28 cycles, spread 0; 64 cycles; 1 a cycle | 21, spread 0; 64; 1 | the same | f31f895 | 45 |
| power, workload at the grade's period (typical corner) | at most 38.4 mW (goal) | 36.896 mW: clock 7.86, flops 20.12, logic 8.50, SRAMs 0.42 | 32.756 mW: clock 6.99, flops 17.83, logic 7.54, SRAMs 0.40 | f31f895 | 45 |
| die area, outline, pins, pin order | release 2.0's | 1,755,301 um2; LEF outline and pins and the pin order equal release 2.0's (LEF PASS, PIN ORDER PASS) | 1,755,301 um2 | f31f895 | 45 |
| utilization at the floorplan / in sign-off | reported | 61.76% / 67.0% | 61.48% / 66.7% | f31f895 | 45 |
| standard cells in the rows; cells after synthesis | reported; at most 64,000 | 627,256 um2; 27,168 | 621,931 um2; 26,731 | f31f895 | 45 |
| wire | reported | 2.014 m | 1.996 m | f31f895 | 45 |
| static drop, worst rail | 3% | 0.27% (3.18 mV) | 0.31% (3.71 mV) | f31f895 | 45 |
| DRC, LVS, router markers, antennas | none | clean | clean | f31f895 | 45 |
| global route overflow at the start of detailed routing | 0 | 0 | 0 | f31f895 | 44 |
| read regions | every memory's output register, read enable and read clock gate in its region, each bit within about 50 um of its pin | 7 regions, worst bit 48.0 um; the check fails on release 2.0's design | | f31f895 | 44 |
| spare groups; site of every row to the nearest group | release 1.3's rule; at most 200 um over every row | 66 groups, 1,056 cells; 173.32 um; no gate above a spare flop; the check fails at 307 um on release 2.0's layout | 64 groups; 186.19 um between the rows, 307 um over every row | f31f895 | 45 |
| decap capacitance (estimate) | at least 1.0 nF | 1.23 nF in 91.2% of the free sites | 1.25 nF | f31f895 | 45 |
| locked testbench at the grade's period | passes on the RTL and the synthesized and final netlists | 12 runs pass at 6.65 ns on the grade's cases; gate-level runs pass on both netlists | 12 runs at 7.518 ns | f31f895 | 43, 45 |
| the grade's cases | the locked generator with the register port's cycle constants restated; the locked cases at 7.518 ns | equal at both periods; the comparison fails on a changed deadline and on rounding down | | 368b481 | 43 |
| line and branch coverage | 90% | 99.711% and 99.647% | the same | f31f895 | 45 |
| mutants, sign-off seed | 85% of all, 85% of control | 29 of 30 and 19 of 20 | 29 of 30 and 19 of 20 | f31f895 | 45 |
| RTL changes | only where logic depth limits a path | none | | f31f895 | 44 |
| hand-off views | pass | VIEWS, SPEF and models PASS; 1,683 and 1,680 of 1,690 arcs moved against release 2.0's | | f31f895 | 45 |
| equivalence of the CI netlist | proved | EQUIVALENT (`make fast-equivalence`) | EQUIVALENT | 1a31415 | 44 |
| `make signoff` from a fresh clone | releases 2.1, 2.0 and 1.4 pass | exit 0, 4,897 s: SIGNOFF PASS on `blff-fast` (29), `blff-compact` (29) and `blff-eco` (30), own checks, masks, power breakdowns | exit 0, 3,752 s (2.0 and 1.4) | 811c7e9 | 47 |
| CI from a clean clone, empty home folder | passes, about 20 minutes | 9 passed, 0 failed, 355 s | 8 passed, 412 s | 9efea66 | 46 |

### Release 2.0

![routed layout of release 2.0](doc/images/blff_routed_2_0.png)

The routed layout of release 2.0 (run 40, commit 8da1f01) on a die of 1,330.56 x 1,319.22 um. Memories 0 and 5 stand at the west ends of the north and south rows, memories 1 to 4 and the delay memory in a column flush with the east edge, and the monitor corridor runs between them from north to south, free of cells between the rows. The lanes are at the west edge and the drive and DAC pins at the east edge beside the delay memory. Supply straps are left out of the picture.


Release 2.0 is commit 8da1f01. It implements release 1.4's function again on a die of 1,755,301 um2, three quarters of release 1.4's 2,345,377 um2, with the same pin sides and pin order. The head's RTL, testbench, cases and model are release 1.4's, folded in from the patches of `eco/`, which make takes back out to rebuild release 1.3. Release 2.0 has its own floorplan, settings and floorplan check in `flow/compact` and `checks/compact`, runs release 1.3's other stages with them (`compact.mk`), and is signed off on the variant `blff-compact` (`signoff/blff_compact.toml`) with the die area goal and the power goal. The floorplan, its two sized arrangements and its review are in the plan (section Release 2.0) and the design review; the floorplan attempts are in run 39.

The full sign-off run that renewed the record passed (SIGNOFF PASS, 29 passed, run 40), with the own checks, the power breakdown and the pin order against release 1.4's. `make release` from a fresh clone of 8da1f01 with an empty build folder ended with exit 0 after 988 s (run 41). `make release-1.4` from a fresh clone of the head rebuilt release 1.3 and release 1.4 with both checksums and ended with exit 0 (run 41). `make signoff` builds and signs off release 2.0 and release 1.4; from a fresh clone of a19a5b8 it ended with exit 0 after 3,752 s, both with the kit's extra DRC rules (run 42).

Open at release 2.0, none of which fails a sign-off check (the spare rule over every row and the monitor stages were taken up in release 2.1):

- The filter groups are not placed beside their tap memories, as the plan of release 1.x asks; the placer puts them where their wires are shortest, as in release 1.3. Holding them to the bands in front of their memories missed setup by 0.88 ns and did not route (run 39, review row F1).
- The spare rule is checked over the array between the memory rows, as in release 1.3. The corridor's rows inside the north and south rows, about 19,200 um2, are up to 253 um from a spare cell (review row F2).
- The monitor stages stand in fences three times the pin span, half of each west of the corridor and 181 to 343 um from its pins, as in release 1.x; their port budgets pass at every corner (review row F5).
- Sign-off does not check layer density, as in earlier releases. The corridor between the rows, about 100,800 um2, holds no cells and no fill, so the chip's density fill must cover it. The kit's DRC deck with its extra rules and LVS pass on the layout (run 40).
- The TopMetal1 straps and pins moved with the outline, and the LEF and the Liberty models of release 2.0 have not been used in a chip.
- Carried over from release 1.4: the one argued step in the correction unit's comparison with release 1.1, the overrun event in the cycle of a clear shown only by its unit test, `STATUS` bit 4 unknown in the model through an outage, the change stage's hold repair only by stopping, the interpolator proof's latch model, the enables' asynchronous reset timing unchecked at unit level, `accept2_q` undecided, the macro saving resting on the macro model, steady power an estimate without glitch, and the decap capacitance an estimate (release 1.4's list below).



| target | limit | release 2.0 | release 1.4 | commit | run |
|---|---|---|---|---|---|
| sign-off on `blff-compact`, record renewed, the kit's extra DRC rules included | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF PASS on `blff-eco`, 30 passed | 8da1f01 | 40 |
| `make release` from a fresh clone | exit 0, every step | exit 0, 988 s: SIGNOFF PASS with the release bars (29 passed), own checks, power breakdown, views, pin order and the faults of the new checks | exit 0 | 8da1f01 | 41 |
| `make release-1.4` from a fresh clone of the head | exit 0, both checksums | exit 0, DEF MD5 5e0d7061 and 5c7bb206, SIGNOFF PASS on `blff-eco` (30 passed) | | f216b25, ba7c079 | 41 |
| `make signoff` from a fresh clone | both lines pass | exit 0, SIGNOFF PASS on `blff-compact` (29) and `blff-eco` (30), own checks, power breakdowns | | a19a5b8 | 42 |
| release 1.4's checksum | taken at its own commit | 5c7bb206 (2e21490 in a clone of its own) | | 2e21490 | 38 |
| die area | at most 1,759,000 um2 (goal) | 1,755,301 um2, 1,330.56 x 1,319.22 um | 2,345,377 um2 | 8da1f01 | 40 |
| core aspect | at most 1.6:1 either way | 1.013:1, 1,290.24 x 1,273.86 um | 1.600:1 | 8da1f01 | 40 |
| utilization at the floorplan / in sign-off | reported | 61.48% / 66.7% | 45.76% / 49.7% | 8da1f01 | 40 |
| standard cells in the rows | reported | 621,931 um2, 57.2% of the rows | 624,901 um2, 37.4% | 8da1f01 | 40 |
| power, locked workload (typical corner) | at most 34.0 mW (goal) | 32.756 mW: clock 6.99, flops 17.83, logic 7.54, SRAMs 0.40 | 32.586 mW | 8da1f01 | 40 |
| setup slack, function mode, slow / typical / fast | at least 0 | +0.744 / +2.317 / +2.616 ns | +0.811 / +2.272 / +2.621 ns | 8da1f01 | 40 |
| setup slack, shift mode, slow / typical / fast | at least 0 | +16.688 / +17.550 / +18.048 ns | +17.126 / +17.754 / +18.088 ns | 8da1f01 | 40 |
| hold slack, both modes, slow / typical / fast | at least 0 | +0.213 / +0.138 / +0.083 ns | +0.264 / +0.160 / +0.083 ns | 8da1f01 | 40 |
| `core_clk` skew and insertion, slow / fast | 0.6 and 2.7 ns | 0.207 and 1.915 / 0.110 and 0.829 ns | 0.226 and 1.895 / 0.100 and 0.820 ns | 8da1f01 | 40 |
| `rx_clk` skew and insertion, slow, worst | 0.5 and 2.7 ns | 0.100 and 1.129 ns | 0.054 and 1.139 ns | 8da1f01 | 40 |
| Gray buses, latest and spread, slow / fast | 6.0 and 1.5 ns | 2.005 and 0.360 / 0.832 and 0.141 ns | 2.906 and 0.580 / 1.210 and 0.230 ns | 8da1f01 | 40 |
| port budgets | met | met at every corner (sign-off's slack and sdc) | met | 8da1f01 | 40 |
| lane latency over twenty restarts; swap at the shortest turn; throughput | 28 cycles, spread 0; 64 cycles; 1 a cycle | 21, spread 0; 64; 1 | the same | 8da1f01 | 40 |
| static drop, worst rail | 3% | 0.31% (3.71 mV) | 0.19% | 8da1f01 | 40 |
| DRC, LVS, router markers, antennas | none | clean | clean | 8da1f01 | 40 |
| global route overflow at the start of detailed routing | 0 | 0 | 0 | 56baf11 | 39 |
| pin sides and order | release 1.4's | equal (PIN ORDER PASS); the check fails on two swapped pins | | 8da1f01 | 40 |
| memories turned | none | none; column 1, 2, delay, 3, 4 flush east | | 8da1f01 | 39 |
| spare groups; array site to the nearest group | release 1.3's rule; at most 200 um | 64 groups, 1,024 cells; 186.19 um; no gate above a spare flop | 57 groups; 191.0 um | 8da1f01 | 40 |
| decap capacitance (estimate) | at least 1.0 nF | 1.25 nF in 91.3% of the free sites | 3.77 nF | 8da1f01 | 40 |
| floorplan check on both lines | pass | release 2.0's (76 items) and release 1.3's pass in CI; release 2.0's fails on release 1.3's design | | 8da1f01 | 39 |
| locked testbench | passes on the head's RTL and release 2.0's netlists | 12 runs pass; gate-level runs pass on the synthesized and final netlists | | 8da1f01 | 40 |
| line and branch coverage | 90% | 99.711% and 99.647% | the same | 8da1f01 | 40 |
| mutants on the head's RTL, sign-off seed | 85% of all, 85% of control | 29 of 30 and 19 of 20; both survivors (`active_q` and `sample_start_q` without reset) proved equivalent, `make mutant-proofs` 8 of 8 | 29 of 30 and 19 of 20 | 8da1f01, cb0b365 | 40 |
| hand-off views | pass | VIEWS, SPEF and models PASS; 1,683 and 1,674 of 1,690 arcs moved against release 1.4's | | 8da1f01 | 41 |
| equivalence of the CI netlists | proved | release 2.0's and release 1.3's, EQUIVALENT | | 8da1f01 | 41 |
| CI from a clean clone, empty home folder | passes, about 20 minutes | 8 passed, 0 failed, 412 s | 8 passed, 235 s | 8da1f01 | 41 |

### Release 1.4

![routed layout of release 1.4](doc/images/blff_routed_1_4.png)

The routed layout of release 1.4 (run 35, commit 0c84e48): release 1.3's layout with the turn overrun flag added in metal alone. Six tap memories lie in a U along the north and south edges, the monitor corridors between memories 1 and 2 and between 4 and 3, the delay memory at the east edge and the lanes at the west edge, on the floorplan of release 1.1. Supply straps are left out of the picture.

![the change of release 1.4](doc/images/blff_change_1_4.png)

The change of release 1.4 (run 32), drawn by `make eco-pictures`: the eight spare cells in use, framed, and the 21 rerouted nets by layer over the base cells.

![spare groups and decap cover of release 1.3](doc/images/blff_spares_decap.png)

Release 1.3's layout with its 57 spare groups (red, each framed), the decap cells in the free sites (green), the other cells (blue) and the memories (grey), drawn by `make picture_cover`. Release 1.4 keeps every one of these cells where it is.

Release 1.4 is commit 2e21490. Its design, patches, constraints, flow and sign-off configuration are those of 0c84e48, the commit of the pictures; 2e21490 changes only how release 1.2's correction unit is compared with release 1.1's. Release 1.4 adds one sticky status bit, `TURN_OVERRUN` in bit 12 of `FLAGS`, and makes it as a change in metal alone on release 1.3's base layers. At the head, `make signoff-1.4` rebuilds release 1.3 from its copy of the sources, checks its DEF against release 1.3's checksum (5e0d7061), applies the RTL, testbench, cases and model patches of `eco/` to that copy again, checks that it equals the head's files, and runs the change's stage on release 1.3's final database. The stage connects eight free spare cells of groups `spare_7_3` and `spare_6_3` by new wires. It reroutes only the 21 nets that it touches, adds 888.5 um of wire on Metal2 to Metal4, and adds, removes, resizes or moves no cell (run 32). Sign-off runs on the variant `blff-eco` (`signoff/blff_eco.toml`), whose frozen table keeps the base layers, placement, pins, pin order, outline and clock tree of the rebuilt release 1.3 with nothing excepted.

The full sign-off run that renewed the record passed with the kit's extra DRC rules (SIGNOFF PASS, 30 passed, run 34). The power of the locked workload is 32.586 mW against the 34.0 mW goal, as at release 1.3. The slack of the whole design is that of release 1.3 at every corner and in both modes. The new paths' worst are +2.042 ns setup (slow) and +0.179 ns hold (fast). Only Metal2 to Metal5 and Via1 to Via4 differ from release 1.3's GDS; Metal5 and Via4 differ only where a rerouted net left them. The LEF's outline and pins and the pin order equal release 1.3's, and no model arc moved by more than 1 ps. `make release` from a fresh clone of 2e21490 with an empty build folder ended with exit 0 after 28 minutes (run 36): SIGNOFF PASS with the release bars (31 passed), the own checks, the mask comparison, the power breakdown, the views, the faults of the new checks and the five comparisons of changed units with release 1.1. The same run at 0c84e48 had ended with exit 2, because the one proof of release 1.2's correction unit against release 1.1's had no answer on that machine (run 35).

Release 1.3 (commit 313deb7) stays buildable from the head as `make signoff-1.3` and `make release-1.3`, from its copy of the sources. Its DEF has the checksum of release 1.3, which the change's stage checks on every run. `make release-1.3` from a fresh clone of the head 59acf0f ended with exit 0 with SIGNOFF PASS on `blff` (30 passed) and release 1.3's figures (run 37).

Open at release 1.4, none of which fails a sign-off check (each still stands unless release 2.0's list above says otherwise):

- `make compare-turn_corr` proves release 1.2's correction unit equal to release 1.1's in seven proofs through a hybrid design, release 1.1's unit holding release 1.2's delay memory (run 36, [tools/README.rst](tools/README.rst)). One step of the chain, that release 1.1's unit acts the same with either memory once the two memories are proved equal, is an argument and not a proof run by the checker. The one proof of the two netlists, which passed in run 31, has no answer on the machines of runs 35 and 36 in every form tried; it stays as `make compare-turn_corr-whole`, outside `make compares`. Release 1.4 does not change that unit.
- An overrun event in exactly the cycle of a `FLAGS` clear is shown only by the unit test of the patched register core (`make unit-flags_overrun`), since the whole-block bench places its writes within a window of cycles. Sign-off's `equiv` and `rtl` checks carry that rule from the patched RTL to the changed netlist (run 33).
- The model leaves `STATUS` bit 4 unknown through an outage, as release 1.3's model does, so the bench does not check that the bit is kept there. The model allows the new bit the saturation flag's 32-cycle window, as the specification gives its edge by that flag's (run 33).
- The change's stage repairs hold only by stopping on a miss. Repair with free spare buffers or a longer wire is not implemented, and none was needed: the new paths' worst hold is +0.179 ns (run 32).
- The decap capacitance, 3.77 nF, is an estimate from the cells' gate areas and the kit's oxide (run 29). The decaps fill 96.1% of the free sites, so a later change in the base layers must first free sites, as the integration notes describe.
- The six filter groups take 11.8 of the 32.6 mW without a clock gate on their datapath, which a later power job may take up (review row G4).
- The interpolator's gated windows are proved equal to its gates held open only with a latch model of the gate cell and with the blend sum shared between the two copies where its operands are equal (run 26). The comparisons of the other units take the reset's clears at the clock edge, so the asynchronous reset timing of the enables of release 1.2 is not checked at unit level.
- `active_q` without reset and lane 0's test clock at its mux survive the draws on reasoning, and `accept2_q` inverted stays undecided (runs 22 and 26).
- The saving of the memory enables rests on the macros' power model alone, and steady-operation power is an estimate without glitch power (runs 25 and 27).
- The chip's TopMetal2 straps are not yet placed, the LEF has not been used in a chip route and the Liberty models have not been read by a chip's own timing tool. At release 1.3 nearly every model arc moved against release 1.2, by up to 0.64 ns, within the budgets (integration notes).


| target | limit | release 1.4 | release 1.3 | commit | run |
|---|---|---|---|---|---|
| sign-off on `blff-eco` with the release bars, nothing open | SIGNOFF PASS | SIGNOFF PASS, 31 passed | SIGNOFF PASS, 30 passed | 2e21490 | 36 |
| `make release` from a fresh clone | exit 0, every step | exit 0, 28 minutes (at 0c84e48: exit 2, one comparison without an answer) | exit 0, 55 minutes | 2e21490 | 36, 35 |
| full sign-off with the kit's extra DRC rules, record renewed | SIGNOFF PASS | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 29 passed | 379beb2 | 34 |
| power, locked workload (typical corner) | at most 34.0 mW (goal) | 32.586 mW: clock 7.05, flops 17.55, logic 7.60, SRAMs 0.40 | 32.586 mW | 379beb2 | 34 |
| setup slack, slow / typical / fast | at least 0 | +0.811 / +2.272 / +2.621 ns | +0.811 / +2.272 / +2.621 ns | 379beb2 | 34 |
| hold slack, slow / typical / fast | at least 0 | +0.264 / +0.160 / +0.083 ns | +0.264 / +0.160 / +0.083 ns | 379beb2 | 34 |
| new paths, setup, slow / fast (function; shift) | at least 0 | +2.042 / +5.154 ns; +33.550 / +36.662 ns | | 00529a8 to 379beb2 | 32 |
| new paths, hold, slow / fast (both modes) | at least 0 | +0.512 / +0.179 ns | | 00529a8 to 379beb2 | 32 |
| release 1.3 rebuilt | DEF MD5 5e0d7061 | 5e0d7061 | 5e0d7061 | 2e21490 | 36 |
| `make release-1.3` at the head | exit 0 | exit 0, 30 minutes, SIGNOFF PASS on `blff` (30 passed), release 1.3's figures | | 59acf0f | 37 |
| frozen against it: base layers, placement, pins, pin order, outline, clock tree | kept, nothing excepted | kept | | 379beb2 | 34 |
| cells added, removed, resized, moved | 0, 0, 0, 0 | 0, 0, 0, 0 | | 0c84e48 | 32, 35 |
| nets rerouted, wire added | reported | 21, all of them touched nets; 888.5 um (Metal2 350.0, Metal3 1,397.7, Metal4 494.9 um of the touched nets' wire), none above Metal4; sign-off counts 22, the spare flop's removed output net included | | 0c84e48 | 32, 35, 36 |
| spares in use | from free spares | `spare_7_3`: nand0, nor0, buf0; `spare_6_3`: flop0, nand0, aoi0, inv0, mux0 | | 0c84e48 | 32 |
| spare check with the list in use | pass | SPARES PASS, 8 in use in 2 groups, 733 free | SPARES PASS | 379beb2 | 32 |
| masks changed | none at `Cont` or below | Metal2 to Metal5, Via1 to Via4 (MASK LAYERS PASS) | | e767cc1 | 32 |
| equivalence | ECO netlist equal to the patched synthesis and to the patched RTL | `equiv` and `rtl` pass | | 379beb2 | 32, 34 |
| outline, pins, pin order | those of release 1.3 | equal (LEF PASS, PIN ORDER PASS) | equal to release 1.2's | 379beb2 | 32 |
| model arcs moved against release 1.3 | reported | 0 of 1,690 by more than 1 ps | 1,687 and 1,678 against release 1.2 | 379beb2 | 32 |
| `core_clk` skew and insertion, slow / fast | 0.6 and 2.7 ns | 0.232 and 1.844 / 0.098 and 0.851 ns, trees identical | 0.232 and 1.844 / 0.098 and 0.851 ns | 379beb2 | 32 |
| static drop, worst rail | 3% | 0.19% (2.2 mV) | 0.19% | 379beb2 | 34 |
| DRC, LVS, router markers, antennas | none | clean | clean | 379beb2 | 32, 34 |
| own checks | pass | OWN CHECKS PASS | PASS | 379beb2 | 32 |
| cells after synthesis (the patched RTL) | at most 64,000 | 26,731 | 26,712 | 379beb2 | 34 |
| patched testbench, 12 runs | pass on the patched RTL and the ECO netlist | 21 of 21 items on the RTL, 24 of 24 gate-level items | locked bench: pass | 379beb2 | 33, 34 |
| locked testbench | passes on the head | pass | pass | 0499bc5 | 33 |
| unit test of bit 12 | pass, and fail on a core whose clear wins | 9 checks pass; fails on the bad core | | 3d8d5a5 | 33 |
| line and branch coverage | 90% | 99.7% and 99.6% | 99.71% and 99.65% | 379beb2 | 33, 34 |
| mutants on the patched RTL, sign-off seed; seeds 2 to 4 | 85% of all, 85% of control | 29 of 30 and 19 of 20; 28 of 30 and 19 or 20 of 20 | 29 of 30 and 19 of 20 | 379beb2 | 33, 34 |
| changed units against release 1.1 | equivalent from reset | filter sum, filter groups, lane receiver, interpolator (three parts) and correction unit (seven proofs and one argument) | equivalent, the correction unit by one proof of its two netlists | 2e21490 | 36 |
| CI from a clean clone, empty home folder | passes, about 20 minutes | 8 passed, 0 failed, 235 s | 7 passed, 0 failed, about 500 s | 2e21490 | 36 |

The record run (run 34) ran at 379beb2, whose design, patches, constraints and sign-off configuration are those of 0c84e48 and 2e21490; the commits between add the record, the pictures and the comparison in parts.

### Release 1.3

Release 1.3 is commit 313deb7, a new implementation of release 1.2's RTL with 57 groups of 16 spare cells over the standard-cell area and decap cells in the free sites, for later changes in metal alone. The function, ports, registers, memories, outline, macro places, pins and pin order are those of release 1.2, and the locked testbench, cases and model pass as they stand. `make release` from a fresh clone of it with an empty build folder ended with exit 0 (run 31). A change in metal alone was tried on a copy of its routed database (run 30); release 1.4 replaces that trial.

| target | limit | release 1.3 | release 1.2 | commit | run |
|---|---|---|---|---|---|
| sign-off with the release bars, nothing pending | SIGNOFF PASS | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed | 313deb7 | 31 |
| `make release` from a fresh clone | exit 0, every step | exit 0, 55 minutes | exit 2 (one comparison without an answer) | 313deb7 | 31, 27 |
| full sign-off with the kit's extra DRC rules | SIGNOFF PASS | SIGNOFF PASS, 29 passed, on the same layout (DEF MD5 5e0d7061) | passed in a run of their own | eb7a54b | 31 |
| power, locked workload (typical corner) | at most 34.0 mW (goal) | 32.586 mW: clock 7.05, flops 17.55, logic 7.60, SRAMs 0.40 | 31.587 mW: clock 6.80, flops 16.93, logic 7.46, SRAMs 0.40 | 313deb7 | 31 |
| power of the spare groups and decaps | | spare cells 0.635 mW, decap leakage 0.062 mW | | 313deb7 | 31 |
| setup slack, slow / typical / fast | at least 0 | +0.811 / +2.272 / +2.621 ns | +0.835 / +2.268 / +2.635 ns | 313deb7 | 31 |
| hold slack, slow / typical / fast | at least 0 | +0.264 / +0.160 / +0.083 ns | +0.286 / +0.134 / +0.044 ns | 313deb7 | 31 |
| gate enables, worst | 1.5 ns at placement (ideal clocks) | +1.869 ns placed, +1.928 ns routed with the trees | +1.869 / +1.856 ns | 313deb7 | 31 |
| `core_clk` skew and insertion, slow / fast | 0.6 and 2.7 ns | 0.232 and 1.844 / 0.098 and 0.851 ns | 0.173 and 1.762 / 0.089 and 0.775 ns | 313deb7 | 31 |
| `rx_clk` skew and insertion, slow | 0.5 and 2.7 ns | at most 0.055 and 1.135 ns | at most 0.045 and 1.183 ns | 313deb7 | 31 |
| `core_clk` leaves, spare flops included | at most 8 sinks | 782 leaves, 6.2 sinks a leaf, none over 8, 104 spare flops | 772 leaves, 6.3 a leaf | 313deb7 | 31 |
| Gray bus latest arrival, slow / fast | 6.0 ns | 2.901 / 1.217 ns | 2.387 / 0.991 ns | 313deb7 | 31 |
| Gray bus spread, slow / fast | 1.5 ns | 0.586 / 0.226 ns | 0.597 / 0.238 ns | 313deb7 | 31 |
| spare groups | 57 groups of 16 cells | 57 groups, 912 cells, 15,099 um2 | none | 313deb7 | 31, 28 |
| array site to the nearest group | at most 200 um | 190.98 um (Manhattan) | | 313deb7 | 31 |
| clock gates above a spare flop | none | none, 114 spare flops on their domains' ungated trees | | 313deb7 | 31 |
| utilization, at the floorplan / with spares | about 45.76% / 46.4% | 45.76% / 46.44% | 45.76% | 313deb7 | 31 |
| decap capacitance (estimate) | about 1.0 nF aimed at | 3.77 nF in 81,551 cells, 96.1% of the free sites | none | 313deb7 | 31, 29 |
| rule M1.b beside decaps | conflict shown in a run | not reproduced: closest space 0.235 um against 0.18 | | 43f8217 | 29 |
| cells after synthesis | at most 64,000 | 26,712 (5,202 flops, 71 clock gates) | 26,712 | 313deb7 | 31 |
| outline, pins, pin order | those of release 1.2 | equal (LEF PASS, PIN ORDER PASS) | equal to release 1.1's | 313deb7 | 31 |
| excepted endpoints | each in its exception's reason | 374, the same as release 1.2's | 374 (376 at release 1.1, traced) | 313deb7 | 31 |
| static drop, worst rail | 3% | 0.19% (2.2 mV) | 0.19% | 313deb7 | 31 |
| DRC, LVS, router markers | none | clean | clean | 313deb7 | 31 |
| own checks | pass | clock trees, Gray buses, outline, four-state reset, scan shift over 8 chains of 660 to 679 flops, spare groups: PASS | PASS | 313deb7 | 31 |
| hand-off views | pass | VIEWS PASS, SPEF PASS, models PASS; 1,687 and 1,678 of 1,690 model arcs moved against release 1.2 | | 313deb7 | 31 |
| trial change in metal alone | frozen base layers, routing, antenna, DRC, LVS | all pass on a copy; no cell added or moved, 6 nets rerouted | | 537a07a | 30 |
| locked testbench, 12 runs | pass on RTL and netlists | pass, 24 of 24 gate-level items | pass | 313deb7 | 31 |
| line and branch coverage | 90% | 99.71% and 99.65% | 99.71% and 99.65% | 313deb7 | 31 |
| mutants, sign-off seed | 85% of all, 85% of control | 29 of 30 and 19 of 20 (28 of 30 in the record run) | 29 of 30 and 19 of 20 | 313deb7 | 31 |
| CI | passes, about 20 minutes | 7 passed, 0 failed, about 500 s | 7 passed, 464 s | 313deb7 | 31 |

### Release 1.2

Release 1.2 is commit 8d7840c, with 52 new clock gates, memory enables only in access cycles and fuller clock leaves. `make release` from a fresh clone of it gave SIGNOFF PASS with the release bars and the power goal, but ended with exit 2 because the interpolator's comparison had no answer there; the proof that closes it came with commit fa11c72 (run 27, review row G1).

| target | limit | release 1.2 | release 1.1 | commit | run |
|---|---|---|---|---|---|
| sign-off with the release bars, nothing pending | SIGNOFF PASS | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 31 passed | 8d7840c | 27 |
| power, locked workload (typical corner) | at most 34.0 mW (goal) | 31.587 mW: clock 6.80, flops 16.93, logic 7.46, SRAMs 0.40 | 42.422 mW: clock 8.11, flops 23.86, logic 7.55, SRAMs 2.91 | 8d7840c | 27, 21 |
| power, steady operation at the workload's turns | estimate from `make power-steady` | 38.8 mW (estimate): clock 7.06, flops 20.05, logic 10.24, SRAMs 1.44 | 51.5 mW (estimate): clock 8.19, flops 27.10, logic 10.45, SRAMs 5.74 | 8d7840c | 27, 25 |
| largest savings by unit | | interpolator 4.10 to 0.91 mW, tap memory registers 1.48 to 0.19, filter sum 3.05 to 1.29, `core_clk` tree 7.35 to 5.77, SRAM macros 2.91 to 0.40 (by the macros' model) | | 8d7840c | 27 |
| setup slack, slow / typical / fast | at least 0 | +0.835 / +2.268 / +2.635 ns | +0.965 / +2.358 / +2.685 ns | 8d7840c | 27 |
| hold slack, slow / typical / fast | at least 0 | +0.286 / +0.134 / +0.044 ns | +0.229 / +0.133 / +0.081 ns | 8d7840c | 27 |
| gate enables, worst | 1.5 ns at placement (ideal clocks) | +1.869 ns placed, +1.856 ns routed with the trees | | 8d7840c | 27 |
| `core_clk` skew and insertion, slow / fast | 0.6 and 2.7 ns | 0.173 and 1.762 / 0.089 and 0.775 ns | 0.179 and 1.678 / 0.102 and 0.729 ns | 8d7840c | 27 |
| `rx_clk` skew and insertion, slow | 0.5 and 2.7 ns | at most 0.045 and 1.183 ns | at most 0.068 and 0.836 ns | 8d7840c | 27 |
| `core_clk` leaves | at most 8 sinks, about 7 | 772 leaves, 6.3 sinks a leaf, none over 8 | 1,063 leaves, 4.5 a leaf | 8d7840c | 27 |
| Gray bus latest arrival, slow / fast | 6.0 ns | 2.387 / 0.991 ns | 1.897 / 0.788 ns | 8d7840c | 27 |
| Gray bus spread, slow / fast | 1.5 ns | 0.597 / 0.238 ns | 0.391 / 0.148 ns | 8d7840c | 27 |
| cells after synthesis | at most 64,000 | 26,712 (5,202 flops, 71 clock gates) | 27,406 | 8d7840c | 27 |
| outline, pins, pin order | those of release 1.1 | equal (LEF PASS, PIN ORDER PASS), die 1,920.96 x 1,220.94 um | | 8d7840c | 27 |
| static drop, worst rail | 3% | 0.19% | 0.19% | 8d7840c | 27 |
| DRC, LVS, router markers | none | clean, the kit's extra DRC rules included (run of their own) | clean | 8d7840c | 27 |
| own checks | pass | clock trees, Gray buses, outline, four-state reset, scan shift over 8 chains of 650 and 651 flops: PASS | PASS | 8d7840c | 27 |
| hand-off views | pass | VIEWS PASS, SPEF PASS, models PASS; 1,677 and 1,679 of 1,690 model arcs moved against release 1.1 | | 8d7840c | 27 |
| locked testbench, 12 runs | pass on RTL and netlists | pass, 24 of 24 gate-level items | pass | 8d7840c | 27 |
| line and branch coverage | 90% | 99.71% and 99.65% | 99.7% and 99.6% | 8d7840c | 27 |
| mutants, sign-off seed and seeds 1 to 6 | 85% of all, 85% of control | 29 of 30 and 19 of 20; 27 to 28 of 30 and 17 to 20 of 20 | 29 of 30, 19 of 20 | 8d7840c, e36b289 | 27, 26 |
| changed units against release 1.1 | equivalent from reset | equivalent: filter sum, filter groups, correction unit, lane receiver, tap memory, interpolator with its gates open; the gated interpolator equal to its open copy (k-induction) | | fa11c72 | 26, 27 |
| CI | passes, about 20 minutes | 7 passed, 0 failed, 464 s | 7 passed, 8 minutes | fa11c72 | 27 |

### Release 1.1

| exit criterion | figure | commit | run |
|---|---|---|---|
| sign-off with the release bars, nothing open | SIGNOFF PASS, 31 passed | 745114f | 20 |
| full sign-off, the kit's extra DRC rules included | SIGNOFF PASS, 30 passed | 3722462 | 19 |
| start of the ECO | release 1.0 rebuilt from the committed files, DEF MD5 7f92d55b | 745114f | 20 |
| frozen check against that start: ports, pins, pin order, outline, placement, clock tree | 26 cells added, 0 removed, 0 resized, 0 moved, 87 nets rerouted | 745114f | 20 |
| slack against release 1.0, both modes, every corner | unchanged to 1 ps: setup +0.965 / +2.358 / +2.685 ns, hold +0.229 / +0.133 / +0.081 ns | 745114f | 20 |
| paths through the new cells, worst | setup +2.23 ns (slow), hold +0.163 ns (fast, both modes) | 745114f | 20 |
| equivalence of the ECO netlist | with the synthesis of the new RTL and with the RTL in sign-off, and with the RTL in CI | 745114f | 20 |
| own checks | clock trees, Gray buses, outline, four-state reset, scan shift over chains of 648 to 651 flops: PASS | 745114f | 20 |
| hand-off views | VIEWS PASS, SPEF PASS, models PASS at both corners, LEF equal to release 1.0's, 252 and 29 model arcs moved by more than 1 ps at the slow and fast corners | 745114f | 20 |

Release 1.1 is built by `make signoff` or `make release` at commit bc5cac7, which rebuilds release 1.0 from its own files and runs the ECO (run 23). Release 1.0 is built at commit 77cb95e.

### Release 1.0

| exit criterion | figure | commit | run |
|---|---|---|---|
| sign-off with the release bars, nothing open | SIGNOFF PASS, 30 passed | 77cb95e | 18 |
| Gray buses on the routed design, slow corner | latest 1.897 ns (limit 6.0), spread 0.391 ns (limit 1.5) | 77cb95e | 18 |
| Gray buses on the routed design, fast corner | latest 0.788 ns, spread 0.148 ns | 77cb95e | 18 |
| twenty restarts at random recovered-clock phases | lane latency 21 cycles every time, spread 0 | 77cb95e | 18 |
| swap at the shortest turn | 64 cycles from the revolution marker (limit 64) | 77cb95e | 18 |
| hand-off views | GDS, LEF, Liberty slow and fast, SPEF slow and fast, netlist, SDC for both modes, pin order: VIEWS PASS, SPEF PASS, models PASS at both corners | 77cb95e | 18 |

| target | limit | measured | commit | run |
|---|---|---|---|---|
| cells after synthesis | about 32,000 (estimate), at most 64,000 | 27,406 at 24 taps | 745114f | 20 |
| utilization at the start | 46% | 45.79% | 745114f | 20 |
| aspect of the core | at most 1.6:1 | 1.600:1 (1,880.64 x 1,175.58 um) | 745114f | 20 |
| die area | at most 2,345,400 um2 (outline at RTL freeze) | 1,920.96 x 1,220.94 um, 2,345,377 um2 | 745114f | 20 |
| corridor between memories | at least 60 um | 81.2 um | 77cb95e | 18 |
| placed core_clk WNS, slow corner | no worse than -0.38 ns | +1.009 ns (ideal clocks) | 77cb95e | 18 |
| setup slack, slow / typical / fast | at least 0 | +0.965 / +2.358 / +2.685 ns | 745114f | 20 |
| hold slack, slow / typical / fast | at least 0 | +0.229 / +0.133 / +0.081 ns | 745114f | 20 |
| core_clk skew and insertion, slow | 0.6 and 2.7 ns | 0.179 and 1.678 ns | 745114f | 20 |
| rx_clk skew and insertion, slow | 0.5 and 2.7 ns | at most 0.068 and 0.836 ns | 745114f | 20 |
| Gray bus latest arrival, slow / fast | 6.0 ns | 1.897 / 0.788 ns | 745114f | 20 |
| Gray bus spread, slow / fast | 1.5 ns | 0.391 / 0.148 ns | 745114f | 20 |
| static drop, worst rail | 3% | 0.19% (2.3 mV) | 745114f | 20 |
| power, workload | | 42.4 mW, of which 8.1 mW clock tree and gates, 23.9 mW flops and 2.9 mW SRAMs; about 52.7 mW in steady operation at the workload's turn length (estimate) | 745114f, 819a7eb | 20, 21 |
| DRC, LVS, router markers | none | clean (the kit's extra DRC rules in run 19) | 745114f | 20 |
| corrected samples per channel per cycle | at least 1 | 1 | 745114f | 20 |
| lane input to FIR input | at most 28 cycles | 21 | 745114f | 20 |
| spread of that latency over 20 restarts | 0 | 0 | 745114f | 20 |
| revolution marker to tap swap | at most 64 cycles | 64 | 745114f | 20 |
| correction of one slice, one turn later, at offsets 0 and 2 | the same bunch | within 0.07 cycles | 885a223 | 04 |
| line and branch coverage | 90% | 99.7% and 99.6% | bc5cac7 | 23 |
| mutants caught, sign-off seed | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; both survivors (`offset_q` and `sample_start_q` without reset) are proved equivalent | bc5cac7 | 23 |
| mutants caught, seeds 1 to 6 | 26 of 30, 14 of 20 in control | 28 to 30 of 30, 19 to 20 of 20 (24 and 25 of 30 fell under the bar before) | 25d055b | 22 |
| scan chains | 8 | 8 of 648 to 651 flops, all flushed | 745114f | 20 |

## Use

The project needs the installed `signoff` command, which is the project's sign-off, and the tools named in [tools/README.rst](tools/README.rst), with the IHP SG13G2 kit under `$PDK_ROOT`.

The head builds release 3.3: the 32-tap derivative on its copy of the sources in `build/taps32_src`, which make writes from `rtl/` with the default of `TAPS` set to 32, from `build/taps32/synth` to `build/taps32/final`, and the fill stage of `fill.mk` on its GDS into `build/taps32/fill`. Its design description is `design_taps32.json`, its cases are `tests/cases_taps32` from `tests/taps32_cases.py`, its settings, scripts and checks are in `flow/taps32`, `flow/fill`, `checks/taps32`, `checks/fill` and `checks/em`, and `taps32.mk` names the script of each stage (plan, sections Release 3.0, Release 3.2 and Release 3.3). The flows of releases 2.1 and 2.0 run on the head's 24-tap RTL through scan stitching in CI, as a check of that RTL, but their layouts are not released from the head.

Release 3.2 carries the two faults that release 3.3 mends, and is built by `make release` and `make signoff` in a clone of commit 539c8b3. Releases 3.1, 3.0, 2.1, 2.0, 1.4 and 1.3 carry the RTL that release 3.2 mends, and are built at commit 44c9f4c, in a clone of it, by `make release` (release 3.1), `make release-3.0`, `make release-2.1`, `make release-2.0`, `make release-1.4` and `make release-1.3`, and signed off together by its `make signoff`. At the head those targets only name that commit. Their flows, the change in metal of release 1.4 with its patches in `eco/`, and the comparisons with release 1.1 stay in the tree for that commit. Release 1.2 is built at commit 8d7840c, release 1.1 at commit bc5cac7 and release 1.0 at commit 77cb95e. The references of releases 2.0, 1.4, 1.3 and 1.2 in `reference/` are written from their commits by `make release-reference`.

| command | does |
|---|---|
| `make ci` | the checks of every landing: the generated cases against a fresh generation; the 150 MHz grade's cases against its generator at both periods, and the 32-tap derivative's at both tap counts, with the comparisons' faults; the fill check's and fill report's faults; sign-off's lock, design, bench, coverage and mutants on the head's RTL at 24 taps, the bench at 6.65 ns on the grade's cases and the bench at 32 taps on the derivative's; the mutant proofs at 24 and 32 taps; the unit tests; the flows of the derivative and of releases 2.1's and 2.0's floorplans through scan stitching with their floorplan and scan checks, and the checks on a bad design, which each must fail; equivalence of release 2.0's floorplan's and the derivative's scan-stitched netlists with their RTL; the early sign-off runs on those three DEFs |
| `make signoff` | release 3.3 from a clean checkout to the filled GDS: the full sign-off run on `signoff/blff_taps32.toml`, own checks, power breakdown, the density run on `signoff/blff_taps32_density.toml`, the fast-corner supply check and clock screen, the fill check and density report and the timing with the fill |
| `make release` | release 3.3's sign-off with the release bars and the rest of `make signoff`, its feed points, its views with the filled GDS and their checks against release 1.4's, `make taps32-faults`, `make fill-check-faults`, `make em-check-fault` and the DEF checksum of `eco/release_3_3.md5` |
| `make taps32-fill`, `make taps32-fill-report`, `make taps32-fill-timing` | the fill stage into `build/taps32/fill`; the fill check and the density report before and after fill; the worst paths by class with the fill in the flow's extraction against those without it |
| `make taps32-density-signoff`, `make em-taps32`, `make clock-screen` | the density run with its open-item rule; the supply currents at the fast corner and their check; the clock nets' RMS screen |
| `make fill-check-faults`, `make fill-report-faults`, `make em-check-fault` | the fill check, the open-item rule, the fill-loss rule and the supply current check on generated inputs, each bad one of which must fail |
| `make taps32-final`, `make taps32-gds`, `make taps32-picture-routed` | the derivative's flow through its final routed database, its GDS and the picture of the routed layout; `make taps32-STAGE` stops at any stage |
| `make taps32-checks`, `make taps32-views`, `make taps32-faults` | the own checks, with the outline at release 1.4's die, the spare check over every row and the scan enable check; the views with their checks; the floorplan check on memories 3 and 4 changed places, the feed points against release 2.0's, the pin order check on two swapped pins, the case comparison on changed constants, the spare check on a spare flop above an inverter of its reset and the scan enable check on a clock gate behind one more inverter, which each must fail |
| `make taps32-check-placed`, `make taps32-early`, `make taps32-equivalence` | the floorplan and scan check, the early sign-off run and the equivalence check on the scan-stitched design |
| `make taps32-unit-counts`, `make taps32-path-classes`, `make taps32-density`, `make taps32-power-breakdown` | cells, flops and area by unit at 24 and 32 taps; the worst setup and hold by class of path; the cell density by region; the power by unit with all eight filter groups |
| `make check-taps32-cases`, `make check-taps32-cases-fault`, `make taps32-mutant-proofs` | the derivative's generator against `tests/cases` at 24 taps and `tests/cases_taps32` at 32 taps; the mutant proofs on the 32-tap units |
| `make check-grade-cases`, `make check-grade-cases-fault` | the grade's generator against `tests/cases` at 7.518 ns and `tests/cases_fast` at 6.65 ns |
| `make fast-scan_stitch`, `make fast-check-placed`, `make fast-early`, `make fast-equivalence`, and the same with `compact-` | release 2.1's and release 2.0's flows on the head's 24-tap RTL through scan stitching, with their floorplan checks, early sign-off runs and equivalence checks |
| `make unit-NAME`, `make ci-units` | the unit tests of `checks/unit/NAME.mk`, or all of them |
| `make check-memory-resets` | the flops that reach a memory's pins on a synthesized netlist (`MEMORY_RESETS_NETLIST`), none of which may take a clear that changes between clock edges |
| `make mutant-proofs` | equivalence proofs, by unit, of the changes in `checks/mutant_proofs/changes` that no bench run shows |
| `make power-breakdown`, `make excepted-endpoints` | the power of a sign-off run (`POWER_RUN`) by kind, class and unit; the endpoints of each timing exception |
| `make cases` | the reference model's own tests and the generated test cases |

The test command is `bash .ci/run`, which runs `make ci` and ends with a line that counts the passed and failed steps.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification of the structure, clocks, floorplan, sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, registers and the behaviour at them
- [doc/integration.rst](doc/integration.rst): integration notes and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each
- [runs/runs.rst](runs/runs.rst): the table of runs, with a record of each run that decided something
