# blff

`blff` is the bunch-by-bunch beam-loading feedforward block of an LLRF controller for a rapid-cycling proton synchrotron. It closes four recovered lane clocks, their elastic buffers and deskew into one 133 MHz core clock, sums the beam current into 30 ns slices, filters them with the inverse cavity impulse response of two cavity channels, and subtracts the result of one turn earlier from each channel's drive. The block is placed flat on IHP SG13G2, with about 27,500 cells and seven SRAMs.

![placed layout](doc/images/blff_placed.png)

The placed layout (commit bb41301, run 02 in `runs/`): six tap memories in a U along the north and south edges with the monitor corridor between memories 1 and 2 and between 4 and 3, the delay memory at the east edge, and the lanes at the west edge.

## Status

The RTL, the reference model, the testbench, the constraints for both modes and the flow through placement with scan are done, and CI runs them from a clean checkout in about seven minutes. Clock trees, routing, GDS and the full sign-off run are open, so the design is not signed off. Four mutants survive within the bars (see `runs/03_function.rst`).

| target | limit | measured | commit | run |
|---|---|---|---|---|
| cells after synthesis | about 32,000 (estimate), at most 64,000 | 27,507 at 24 taps | 9e51a8c | 01 |
| utilization at the start | 46% | 45.85% | bb41301 | 02 |
| aspect of the core | at most 1.6:1 | 1.60:1 (1,880.6 x 1,175.6 um) | bb41301 | 02 |
| die outline | | 1,920.96 x 1,220.94 um, 2.345 mm2 | bb41301 | 02 |
| corridor between memories | at least 60 um | 81.2 um | bb41301 | 02 |
| placed core_clk WNS, slow corner | no worse than -0.38 ns | +1.131 ns (ideal clocks) | bb41301 | 02 |
| corrected samples per channel per cycle | at least 1 | 1 | a7d8dd4 | 03 |
| lane input to FIR input | at most 28 cycles | 21 | a7d8dd4 | 03 |
| spread of that latency over 20 restarts | 0 | 0 | a7d8dd4 | 03 |
| revolution marker to tap swap | at most 64 cycles | 64 | a7d8dd4 | 03 |
| line and branch coverage | 90% | 99.7% and 99.6% | 9e51a8c | 03 |
| correction of one slice, one turn later, at offsets 0 and 2 | the same bunch | within 0.07 cycles | 885a223 | 04 |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | a7d8dd4 | 03 |
| scan chains | 8 | 8 of 647 to 648 flops, 10 lockup latches | bb41301 | 02 |

Not yet measured: setup and hold after the clock tree and routing, clock skew and insertion delay, the Gray bus arrival and spread, IR drop, DRC and LVS.

## Use

The project needs the installed `signoff` command, which is the project's sign-off, and the tools named in [tools/README.rst](tools/README.rst), with the IHP SG13G2 kit under `$PDK_ROOT`.

| command | does |
|---|---|
| `make ci` | the checks of every landing: the generated cases against a fresh generation; sign-off's lock, design, bench, coverage and mutants; the flow through scan stitching with the floorplan and scan check; equivalence of that netlist with the RTL; the early sign-off run on its DEF |
| `make place` | synthesis, floorplan, scan swap, power grid, global placement, scan stitching and placement |
| `make picture` | the layout picture of the placed design |
| `make eqcheck` | the equivalence check of the stitched netlist |
| `make cases` | the reference model's own tests and the generated test cases |

The test command is `bash .ci/run`, which runs `make ci` and ends with a line that counts the passed and failed steps.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification of the structure, clocks, floorplan, sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, registers and the behaviour at them
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each
- [runs/runs.rst](runs/runs.rst): the table of runs, with a record of each run that decided something
