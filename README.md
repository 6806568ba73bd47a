# blff

`blff` is the bunch-by-bunch beam-loading feedforward block of an LLRF controller for a rapid-cycling proton synchrotron. It closes four recovered lane clocks, their elastic buffers and deskew into one 133 MHz core clock, sums the beam current into 30 ns slices, filters them with the inverse cavity impulse response of two cavity channels, and subtracts the result of one turn earlier from each channel's drive. The block is placed flat on IHP SG13G2, with 27,343 cells after synthesis (33,454 placed) and seven SRAMs.

![routed layout](doc/images/blff_routed.png)

The routed layout of run 15 (commit 7903ebc), which the release rebuilt byte for byte: six tap memories in a U along the north and south edges, the monitor corridors between memories 1 and 2 and between 4 and 3, the delay memory at the east edge and the lanes at the west edge. Supply straps are left out of the picture.

## Status

Release 1.0 is commit 77cb95e, tagged `v1.0`. `make release` in a fresh clone of it, with an empty build folder, rebuilt the layout byte for byte, gave SIGNOFF PASS with the release bars, passed the own checks and wrote the hand-off views, which passed their checks (run 18). The design was first signed off on commit 7903ebc (run 15) and the RTL is frozen at commit ae3f73e (run 14). CI runs the function checks, the flow through scan stitching, the equivalence check and the early sign-off run from a clean checkout in about seven minutes.

### Release 1.0

| exit criterion | figure | commit | run |
|---|---|---|---|
| sign-off with the release bars, nothing open | SIGNOFF PASS, 30 passed | 77cb95e | 18 |
| Gray buses on the routed design, slow corner | latest 1.897 ns (limit 6.0), spread 0.391 ns (limit 1.5) | 77cb95e | 18 |
| Gray buses on the routed design, fast corner | latest 0.788 ns, spread 0.148 ns | 77cb95e | 18 |
| twenty restarts at random recovered-clock phases | lane latency 21 cycles every time, spread 0 | 77cb95e | 18 |
| swap at the shortest turn | 64 cycles from the revolution marker (limit 64) | 77cb95e | 18 |
| hand-off views | GDS, LEF, Liberty slow and fast, SPEF slow and fast, netlist, SDC for both modes, pin order: VIEWS PASS, SPEF PASS, models PASS at both corners | 77cb95e | 18 |

Open at the release, none of which fails a check:

- The chip's TopMetal2 straps are not yet placed. The drop was measured with their first VDD strap at 75, 37.5 and 10 um above the block's south edge (0.18% to 0.19%), and the block keeps 0.5% of the 3% per rail (integration notes).
- The LEF has not been used in a chip route, and the Liberty models have not been read by a chip's own timing tool. The models agree with flat timing within 2.9 ps as written, and within 6.1 ps under the view constraints except on the register port, where the input driver on the model's lumped pin capacitance gives up to 24.4 ps (integration notes).
- Three mutants survive within the bars. None changes what a port shows (run 03).
- At a release of this size, sign-off leaves out the kit's extra DRC rules. They passed on the same layout in runs 15 and 17.

| target | limit | measured | commit | run |
|---|---|---|---|---|
| cells after synthesis | about 32,000 (estimate), at most 64,000 | 27,343 at 24 taps | 77cb95e | 18 |
| utilization at the start | 46% | 45.79% | 77cb95e | 18 |
| aspect of the core | at most 1.6:1 | 1.600:1 (1,880.64 x 1,175.58 um) | 77cb95e | 18 |
| die area | at most 2,345,400 um2 (outline at RTL freeze) | 1,920.96 x 1,220.94 um, 2,345,377 um2 | 77cb95e | 18 |
| corridor between memories | at least 60 um | 81.2 um | 77cb95e | 18 |
| placed core_clk WNS, slow corner | no worse than -0.38 ns | +1.009 ns (ideal clocks) | 77cb95e | 18 |
| setup slack, slow / typical / fast | at least 0 | +0.965 / +2.358 / +2.685 ns | 77cb95e | 18 |
| hold slack, slow / typical / fast | at least 0 | +0.229 / +0.133 / +0.081 ns | 77cb95e | 18 |
| core_clk skew and insertion, slow | 0.6 and 2.7 ns | 0.177 and 1.676 ns | 77cb95e | 18 |
| rx_clk skew and insertion, slow | 0.5 and 2.7 ns | at most 0.068 and 0.836 ns | 77cb95e | 18 |
| Gray bus latest arrival, slow / fast | 6.0 ns | 1.897 / 0.788 ns | 77cb95e | 18 |
| Gray bus spread, slow / fast | 1.5 ns | 0.391 / 0.148 ns | 77cb95e | 18 |
| static drop, worst rail | 3% | 0.19% (2.3 mV) | 77cb95e | 18 |
| power, workload | | 42.4 mW | 77cb95e | 18 |
| DRC, LVS, router markers | none | clean (the kit's extra DRC rules in runs 15 and 17) | 77cb95e | 18 |
| corrected samples per channel per cycle | at least 1 | 1 | 77cb95e | 18 |
| lane input to FIR input | at most 28 cycles | 21 | 77cb95e | 18 |
| spread of that latency over 20 restarts | 0 | 0 | 77cb95e | 18 |
| revolution marker to tap swap | at most 64 cycles | 64 | 77cb95e | 18 |
| correction of one slice, one turn later, at offsets 0 and 2 | the same bunch | within 0.07 cycles | 885a223 | 04 |
| line and branch coverage | 90% | 99.7% and 99.6% | 77cb95e | 18 |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | 77cb95e | 18 |
| scan chains | 8 | 8 of 648 to 649 flops, all flushed | 77cb95e | 18 |

## Use

The project needs the installed `signoff` command, which is the project's sign-off, and the tools named in [tools/README.rst](tools/README.rst), with the IHP SG13G2 kit under `$PDK_ROOT`.

| command | does |
|---|---|
| `make ci` | the checks of every landing: the generated cases against a fresh generation; sign-off's lock, design, bench, coverage and mutants; the flow through scan stitching with the floorplan and scan check; equivalence of that netlist with the RTL; the early sign-off run on its DEF |
| `make signoff` | the whole flow from RTL to GDS, the full sign-off run (about an hour) and the own checks |
| `make own-checks` | the own checks alone on the built layout: clock trees, Gray buses, outline, four-state reset, scan shift |
| `make views` | the hand-off views in `build/views`: GDS, LEF, Liberty at the slow and fast corners, SPEF, netlist, SDC for both modes and the pin order, with their checks and the comparison of the models with flat timing |
| `make release` | `make signoff` with sign-off's release bars, then `make views` (about 16 minutes from a clean checkout) |
| `make place`, `make final` | the flow through placement, or through the final routed database |
| `make cases` | the reference model's own tests and the generated test cases |

The test command is `bash .ci/run`, which runs `make ci` and ends with a line that counts the passed and failed steps.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification of the structure, clocks, floorplan, sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, registers and the behaviour at them
- [doc/integration.rst](doc/integration.rst): integration notes and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each
- [runs/runs.rst](runs/runs.rst): the table of runs, with a record of each run that decided something
