# blff

`blff` is the bunch-by-bunch beam-loading feedforward block of an LLRF controller for a rapid-cycling proton synchrotron. It closes four recovered lane clocks, their elastic buffers and deskew into one 133 MHz core clock, sums the beam current into 30 ns slices, filters them with the inverse cavity impulse response of two cavity channels, and subtracts the result of one turn earlier from each channel's drive. The block is placed flat on IHP SG13G2, with 27,406 cells after synthesis (33,480 placed) and seven SRAMs.

![routed layout](doc/images/blff_routed.png)

The routed layout of release 1.0 (run 15, commit 7903ebc, rebuilt byte for byte in runs 18, 19 and 20): six tap memories in a U along the north and south edges, the monitor corridors between memories 1 and 2 and between 4 and 3, the delay memory at the east edge and the lanes at the west edge. Supply straps are left out of the picture. Release 1.1 adds 26 cells to it.

## Status

Release 1.1 is commit 745114f, the layout of release 1.0 with bits 11 to 8 of `FLAGS` added by a functional ECO on the routed database. `make release` in a fresh clone of it, with an empty build folder, rebuilt release 1.0 byte for byte from the committed files, ran the ECO, gave SIGNOFF PASS with the release bars, passed the own checks and wrote the hand-off views, which passed their checks with the LEF equal to that of release 1.0 (run 20). The full rule set, the kit's extra DRC rules included, passed on the same layout in run 19. Release 1.0 is commit 77cb95e (run 18) and stays buildable from that commit. CI runs the function checks, the proofs of the flops without reset that no bench run shows, the flow through scan stitching, the equivalence check, the early sign-off run and the ECO with the equivalence of its netlist from a clean checkout in about eight minutes.

After release 1.1 the layout stayed as it is, and the testbench and the figures behind the next implementation were completed. A twelfth bench run in test mode and new rules and sequences in four runs catch 21 of the 30 mutants that seven draws left, six flops without reset are proved equivalent at their units, and every draw meets both bars (run 22). The power of release 1.1 is broken down by kind, class and unit and set against steady operation, with five ranked recoveries (run 21). `make signoff` on commit bc5cac7 from a clean checkout gave SIGNOFF PASS and passed the own checks (run 23).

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

![cells of the ECO](doc/images/blff_eco.png)

The cells that the ECO added, marked red on the routed layout of release 1.1 (runs 19 and 20): the clip event flops at the east edge, the filter saturation event flops beside `fir_sum`, and the sticky flops and read terms beside the register file in the north.

Open at release 1.1, none of which fails a check:

- The chip's TopMetal2 straps are not yet placed. The drop was measured with their first VDD strap at 75, 37.5 and 10 um above the block's south edge in release 1.0 (0.18% to 0.19%), and the block keeps 0.5% of the 3% per rail (integration notes).
- The LEF has not been used in a chip route, and the Liberty models have not been read by a chip's own timing tool. The models agree with flat timing within 2.9 ps as written, and within 6.1 ps under the view constraints except on the register port, where the input driver on the model's lumped pin capacitance gives up to 24.4 ps (integration notes).
- Seven mutant draws leave seven survivors, all within the bars (run 22). Four are flops without reset that the project's own proofs show equivalent at their units, which sign-off's analysis does not finish (`sample_start_q`, `slice_load_q`, a write pointer synchronizer stage and a clip event flop). `offset_q` without reset, also proved, is set aside by sign-off when its analysis finishes in time and survives when it does not (runs 22 and 23). Three stand on reasoning alone: the register file's write data loading in every cycle but the take, `accept2_q` inverted, which differs only for markers closer than their lead, and lane 0's fill bit 0 stuck at 1, which differs only at eight entries, beyond specified lane clocks.
- From a two-state start in which the core's internal reset starts low, the filter groups' active taps keep their start values through the reset, because a two-state simulator applies an asynchronous reset at its edge only, and the `registers` run reads saturation flags (1 of 180 starts of the twelve runs on the RTL, and one start on the mutant netlists). The hardware resets by level and the four-state reset check passes (run 22).
- Some rules of the register port are checked with slack: readiness at the third edge after a reset in functional operation, and at the sixth edge in test mode (run 22).
- The rule that an event wins over a clear in the same cycle is checked by a unit test of the register file only, since no port shows the cycle of a clear (run 19).
- The power figure is taken over the whole workload run, of which the first half loads tables with correction off, so it lies about 10 mW under steady operation at that turn length. The steady-window figures are estimates from a separate power calculation (run 21).
- The [frozen] table of sign-off names the eight new flops and nothing else, because sign-off refuses an entry that matches no change, and the other new cells and the removed filler change no kept item (run 19).
- At a release of this size, sign-off leaves out the kit's extra DRC rules. They passed on the ECO layout in run 19, and on release 1.0 in runs 15 and 17.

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

Two layouts are built. Release 1.1, which is signed off, is release 1.0's layout with the ECO: `build/start` holds release 1.0, rebuilt in a copy of the source tree with the RTL change of `eco/saturation_flags.patch` taken back out, and `build/eco` the ECO on it. The flow from the RTL of the head in `build/synth` to `build/final` is the next full implementation, kept runnable and not signed off.

| command | does |
|---|---|
| `make ci` | the checks of every landing: the generated cases against a fresh generation; sign-off's lock, design, bench, coverage and mutants; the mutant proofs; the flow through scan stitching with the floorplan and scan check; equivalence of that netlist with the RTL; the early sign-off run on its DEF; release 1.0 rebuilt, the ECO, its [frozen] list and the equivalence of its netlist with the RTL |
| `make signoff` | release 1.1 from a clean checkout: release 1.0 rebuilt and checked against its DEF, the ECO, the synthesis of the new RTL, the full sign-off run (about 45 minutes), the own checks and the power breakdown |
| `make own-checks` | the own checks alone on the ECO layout: clock trees, Gray buses, outline, four-state reset, scan shift |
| `make power-breakdown` | the power of a sign-off run (`POWER_RUN`, by default that of `make signoff`) by kind, class and unit |
| `make mutant-proofs` | equivalence proofs, by unit, of the changes in `checks/mutant_proofs/changes` that no bench run shows |
| `make views` | the hand-off views of release 1.1 in `build/eco/views`: GDS, LEF, Liberty at the slow and fast corners, SPEF, netlist, SDC for both modes and the pin order, with their checks, the comparison of the models with flat timing, and the LEF and models against release 1.0's |
| `make release` | `make signoff` with sign-off's release bars, then `make views` (about 20 minutes from a clean checkout) |
| `make start`, `make eco` | release 1.0 in `build/start/tree/build`, or the ECO on it in `build/eco` |
| `make place`, `make final` | the flow of the head's RTL through placement, or through the final routed database |
| `make cases` | the reference model's own tests and the generated test cases |

The test command is `bash .ci/run`, which runs `make ci` and ends with a line that counts the passed and failed steps.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification of the structure, clocks, floorplan, sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, registers and the behaviour at them
- [doc/integration.rst](doc/integration.rst): integration notes and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each
- [runs/runs.rst](runs/runs.rst): the table of runs, with a record of each run that decided something
