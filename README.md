# blff

`blff` is the bunch-by-bunch beam-loading feedforward block of an LLRF controller for a rapid-cycling proton synchrotron. It closes four recovered lane clocks, their elastic buffers and deskew into one 133 MHz core clock, sums the beam current into 30 ns slices, filters them with the inverse cavity impulse response of two cavity channels, and subtracts the result of one turn earlier from each channel's drive. The block is placed flat on IHP SG13G2, with 27,406 cells after synthesis (33,480 placed) and seven SRAMs.

![routed layout](doc/images/blff_routed.png)

The routed layout of release 1.0 (run 15, commit 7903ebc, rebuilt byte for byte in runs 18, 19 and 20): six tap memories in a U along the north and south edges, the monitor corridors between memories 1 and 2 and between 4 and 3, the delay memory at the east edge and the lanes at the west edge. Supply straps are left out of the picture. Release 1.1 adds 26 cells to it.

## Status

Release 1.1 is commit 745114f, the layout of release 1.0 with bits 11 to 8 of `FLAGS` added by a functional ECO on the routed database. `make release` in a fresh clone of it, with an empty build folder, rebuilt release 1.0 byte for byte from the committed files, ran the ECO, gave SIGNOFF PASS with the release bars, passed the own checks and wrote the hand-off views, which passed their checks with the LEF equal to that of release 1.0 (run 20). The full rule set, the kit's extra DRC rules included, passed on the same layout in run 19. Release 1.0 is commit 77cb95e (run 18) and stays buildable from that commit. CI runs the function checks, the flow through scan stitching, the equivalence check, the early sign-off run and the ECO with the equivalence of its netlist from a clean checkout in about six minutes.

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
- Three mutants survive within the bars, those of release 1.0 (runs 03 and 20). Of the new logic, the sign-off draw took only the clip condition, which was caught. Six draws with other seeds took one more, the clip event flop without reset, which survived because no port can show it; a unit test catches it. Those draws also left survivors in the logic of release 1.0, two of them under the bar of 85% for all mutants, which have no better tests yet (run 19).
- The rule that an event wins over a clear in the same cycle is checked by a unit test of the register file only, since no port shows the cycle of a clear (run 19).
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
| power, workload | | 42.4 mW | 745114f | 20 |
| DRC, LVS, router markers | none | clean (the kit's extra DRC rules in run 19) | 745114f | 20 |
| corrected samples per channel per cycle | at least 1 | 1 | 745114f | 20 |
| lane input to FIR input | at most 28 cycles | 21 | 745114f | 20 |
| spread of that latency over 20 restarts | 0 | 0 | 745114f | 20 |
| revolution marker to tap swap | at most 64 cycles | 64 | 745114f | 20 |
| correction of one slice, one turn later, at offsets 0 and 2 | the same bunch | within 0.07 cycles | 885a223 | 04 |
| line and branch coverage | 90% | 99.7% and 99.6% | 745114f | 20 |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | 745114f | 20 |
| scan chains | 8 | 8 of 648 to 651 flops, all flushed | 745114f | 20 |

## Use

The project needs the installed `signoff` command, which is the project's sign-off, and the tools named in [tools/README.rst](tools/README.rst), with the IHP SG13G2 kit under `$PDK_ROOT`.

Two layouts are built. Release 1.1, which is signed off, is release 1.0's layout with the ECO: `build/start` holds release 1.0, rebuilt in a copy of the source tree with the RTL change of `eco/saturation_flags.patch` taken back out, and `build/eco` the ECO on it. The flow from the RTL of the head in `build/synth` to `build/final` is the next full implementation, kept runnable and not signed off.

| command | does |
|---|---|
| `make ci` | the checks of every landing: the generated cases against a fresh generation; sign-off's lock, design, bench, coverage and mutants; the flow through scan stitching with the floorplan and scan check; equivalence of that netlist with the RTL; the early sign-off run on its DEF; release 1.0 rebuilt, the ECO, its [frozen] list and the equivalence of its netlist with the RTL |
| `make signoff` | release 1.1 from a clean checkout: release 1.0 rebuilt and checked against its DEF, the ECO, the synthesis of the new RTL, the full sign-off run (about 45 minutes) and the own checks |
| `make own-checks` | the own checks alone on the ECO layout: clock trees, Gray buses, outline, four-state reset, scan shift |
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
