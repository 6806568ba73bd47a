# blff

`blff` is the bunch-by-bunch beam-loading feedforward block of an LLRF controller for a rapid-cycling proton synchrotron. It closes four recovered lane clocks, their elastic buffers and deskew into one 133 MHz core clock, sums the beam current into 30 ns slices, filters them with the inverse cavity impulse response of two cavity channels, and subtracts the result of one turn earlier from each channel's drive. The block is placed flat on IHP SG13G2, with 27,343 cells after synthesis (33,454 placed) and seven SRAMs.

![routed layout](doc/images/blff_routed.png)

The routed layout of run 15 (commit 7903ebc): six tap memories in a U along the north and south edges, the monitor corridors between memories 1 and 2 and between 4 and 3, the delay memory at the east edge and the lanes at the west edge. Supply straps are left out of the picture.

## Status

The design is signed off: the full sign-off run on commit 7903ebc gave SIGNOFF PASS, and the project's own checks passed on the same layout (run 15). `make signoff` in a fresh clone of commit e67f88b rebuilt the same layout byte for byte and passed again, with the run record held to runs/signoff.csv (run 17). The RTL is frozen at commit ae3f73e (run 14). CI runs the function checks, the flow through scan stitching, the equivalence check and the early sign-off run from a clean checkout in about seven minutes.

Open items, none of which fails a check:

- The chip's TopMetal2 straps are taken to lie 75 um above the block's south edge (VDD) and half a pitch above that (VSS), at the 150 um pitch of the integration notes. Their real offset is not known, so the drop figure rests on that placement.
- The hand-off views (`make views`) are checked against each other, but the LEF has not been used in a chip route and the timing models have not been compared with flat timing at the chip.
- Three mutants survive within the bars. None changes what a port shows (run 03).

| target | limit | measured | commit | run |
|---|---|---|---|---|
| cells after synthesis | about 32,000 (estimate), at most 64,000 | 27,343 at 24 taps | 7903ebc | 15 |
| utilization at the start | 46% | 45.79% | 7903ebc | 15 |
| aspect of the core | at most 1.6:1 | 1.600:1 (1,880.64 x 1,175.58 um) | 7903ebc | 15 |
| die outline | | 1,920.96 x 1,220.94 um, 2.345 mm2 | 7903ebc | 15 |
| corridor between memories | at least 60 um | 81.2 um | 7903ebc | 15 |
| placed core_clk WNS, slow corner | no worse than -0.38 ns | +1.009 ns (ideal clocks) | 7903ebc | 15 |
| setup slack, slow / typical / fast | at least 0 | +0.965 / +2.358 / +2.685 ns | 7903ebc | 15 |
| hold slack, slow / typical / fast | at least 0 | +0.229 / +0.133 / +0.081 ns | 7903ebc | 15 |
| core_clk skew and insertion, slow | 0.6 and 2.7 ns | 0.177 and 1.676 ns | 7903ebc | 15 |
| rx_clk skew and insertion, slow | 0.5 and 2.7 ns | at most 0.068 and 0.836 ns | 7903ebc | 15 |
| Gray bus latest arrival, slow / fast | 6.0 ns | 1.897 / 0.788 ns | 7903ebc | 15 |
| Gray bus spread, slow / fast | 1.5 ns | 0.391 / 0.148 ns | 7903ebc | 15 |
| static drop, worst rail | 3% | 0.19% (2.3 mV) | 7903ebc | 15 |
| power, workload | | 42.4 mW | 7903ebc | 15 |
| DRC, LVS, router markers | none | clean | 7903ebc | 15 |
| corrected samples per channel per cycle | at least 1 | 1 | 7903ebc | 15 |
| lane input to FIR input | at most 28 cycles | 21 | 7903ebc | 15 |
| spread of that latency over 20 restarts | 0 | 0 | 7903ebc | 15 |
| revolution marker to tap swap | at most 64 cycles | 64 | 7903ebc | 15 |
| correction of one slice, one turn later, at offsets 0 and 2 | the same bunch | within 0.07 cycles | 885a223 | 04 |
| line and branch coverage | 90% | 99.7% and 99.6% | 7903ebc | 15 |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | 955cfae | 03 |
| scan chains | 8 | 8 of 648 to 649 flops, all flushed | 7903ebc | 15 |

## Use

The project needs the installed `signoff` command, which is the project's sign-off, and the tools named in [tools/README.rst](tools/README.rst), with the IHP SG13G2 kit under `$PDK_ROOT`.

| command | does |
|---|---|
| `make ci` | the checks of every landing: the generated cases against a fresh generation; sign-off's lock, design, bench, coverage and mutants; the flow through scan stitching with the floorplan and scan check; equivalence of that netlist with the RTL; the early sign-off run on its DEF |
| `make signoff` | the whole flow from RTL to GDS, the full sign-off run (about an hour) and the own checks |
| `make own-checks` | the own checks alone on the built layout: clock trees, Gray buses, outline, four-state reset, scan shift |
| `make views` | the hand-off views in `build/views`: GDS, LEF, Liberty at the slow and fast corners, SPEF, netlist, SDC for both modes and the pin order |
| `make place`, `make final` | the flow through placement, or through the final routed database |
| `make cases` | the reference model's own tests and the generated test cases |

The test command is `bash .ci/run`, which runs `make ci` and ends with a line that counts the passed and failed steps.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification of the structure, clocks, floorplan, sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, registers and the behaviour at them
- [doc/integration.rst](doc/integration.rst): integration notes and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each
- [runs/runs.rst](runs/runs.rst): the table of runs, with a record of each run that decided something
