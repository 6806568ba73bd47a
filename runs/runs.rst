Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - 01 first synthesis
     - 9e51a8c
     - synthesis
     - met by estimate
     -
     -
     -
     -
     - 463,794 cells, 474,588 macros
   * - 02 placement with scan
     - bb41301
     - placement
     - +1.131 (ideal clocks)
     - 0
     -
     -
     -
     - 1,045,785 design, 47.8% placed
   * - 03 bench, coverage, mutants
     - a7d8dd4
     - RTL
     -
     -
     -
     -
     -
     -
   * - 04 re-timing direction
     - 885a223
     - RTL
     -
     -
     -
     -
     -
     -
   * - 10 clock trees from the test muxes
     - 97fd240
     - clock tree
     - +0.920
     - 0
     - +0.100 (fast)
     -
     -
     -
   * - 11 global route through the corridors
     - 97fd240
     - global route
     - +0.899
     - 0
     - +0.100 (fast)
     - 1,522 tracks, then 0
     -
     - 1,075,064 design, 48.6%
   * - 12 shift-mode hold and port buffers
     - 97fd240
     - routed, quick sign-off
     - +0.888 (sign-off)
     - 0
     - -1.245 (shift), then +0.078
     - 0
     - 0 (router)
     -
   * - 13 first full sign-off
     - 97fd240
     - GDS, full sign-off (fails the run record only)
     - +1.029 (sign-off)
     - 0
     - +0.082 (sign-off, fast)
     - 0
     - 0
     - 600,514 cells, 474,588 macros, 48.6%
   * - 14 RTL freeze
     - ae3f73e
     - RTL
     -
     -
     -
     -
     -
     -
   * - 15 sign-off pass
     - 7903ebc
     - GDS, full sign-off and own checks, SIGNOFF PASS
     - +0.965 (slow)
     - 0
     - +0.081 (fast)
     - 0
     - 0
     - 596,283 cells, 474,588 macros, 48.4%
   * - 16 own checks seen to fail
     - 824ff43
     - checks
     -
     -
     -
     -
     -
     -
   * - 17 sign-off from a clean checkout
     - e67f88b
     - GDS, full sign-off with record and own checks, SIGNOFF PASS
     - +0.965 (slow)
     - 0
     - +0.081 (fast)
     - 0
     - 0
     - 596,283 cells, 474,588 macros, 48.4%
   * - 18 release 1.0
     - 77cb95e
     - GDS, sign-off with the release bars, own checks and views, SIGNOFF PASS
     - +0.965 (slow)
     - 0
     - +0.081 (fast)
     - 0
     - 0
     - 596,283 cells, 474,588 macros, 48.4%
   * - 19 saturation flags by ECO, full sign-off
     - 3722462
     - release 1.0 rebuilt, ECO to GDS, full sign-off with record and own checks, SIGNOFF PASS
     - +0.965 (slow)
     - 0
     - +0.081 (fast)
     - 0
     - 0
     - 596,974 cells, 474,588 macros, 48.5%
   * - 20 release 1.1
     - 745114f
     - release 1.0 rebuilt, ECO to GDS, sign-off with the release bars, own checks and views, SIGNOFF PASS
     - +0.965 (slow)
     - 0
     - +0.081 (fast)
     - 0
     - 0
     - 596,974 cells, 474,588 macros, 48.5%
   * - 21 power breakdown of release 1.1
     - 819a7eb
     - sign-off power check on the layout of release 1.1, by kind, class and unit
     -
     -
     -
     -
     -
     -
   * - 22 mutant survivors over seven draws
     - 25d055b
     - RTL, bench, coverage and mutants with seven seeds, unit proofs
     -
     -
     -
     -
     -
     -
   * - 23 sign-off with the completed bench
     - bc5cac7
     - release 1.0 rebuilt, ECO to GDS, full sign-off, own checks and power breakdown, SIGNOFF PASS
     - +0.965 (slow)
     - 0
     - +0.081 (fast)
     - 0
     - 0
     - 596,974 cells, 474,588 macros, 48.5%
   * - 24 flow of release 1.2
     - 1d760ed to c03e3e4
     - full flow on interim and final RTL, sign-off on the interim RTL (26 passed, mutants, rtl and record failed)
     - +0.505 (slow, interim)
     - 0
     - +0.070 (fast, interim)
     - 0 at Metal2 0.4
     - 0
     - 606,540 cells (interim), 474,588 macros
   * - 25 steady power from committed files
     - 77f7189
     - make power-steady on release 1.1
     -
     -
     -
     -
     -
     - 51.5 mW steady (estimate) against 42.4 mW whole run
   * - 26 function of release 1.2
     - e36b289 to e2d3d29
     - unit comparisons, unit tests, T4, mutant proofs, seven draws
     -
     -
     -
     -
     -
     - every draw meets both bars; six units equivalent to release 1.1, the interpolator's gated windows proved against its open gates
   * - 27 release 1.2
     - 8d7840c
     - make release from a fresh clone: flow to GDS, SIGNOFF PASS with the release bars (30 passed), own checks, power breakdown, views; record renewed before on the same layout
     - +0.835 (slow)
     - 0
     - +0.044 (fast)
     - 0
     - 0
     - 607,730 cells, 474,588 macros; 31.587 mW
   * - 28 spare groups
     - 57fbf7f to ec69c81
     - spare stage, sign-off trials of 11 and 14 checks with spares, scan shift failure from inverted spare resets and its fix
     - +0.822 (slow)
     - 0
     - +0.074 (fast)
     - 0
     - 0
     - 15,099 um2 of spares, 32.52 mW with plain fill
   * - 29 decap fill and M1.b
     - 6f915c5
     - release 1.2 filled with decaps after and before detailed routing, the kit's Metal1 and whole deck, abutment of every cell, sign-off drc and lvs
     - +0.785 (slow)
     - 0
     - +0.056 (fast)
     - 0
     - 0 (no M1.b marker)
     - 82,905 decaps on release 1.2, 3.84 nF (estimate)
   * - 30 trial change in metal alone
     - 537a07a
     - copy of the final layout with a sticky bit from spare cells, sign-off frozen, routing, antenna, drc, lvs and slack
     - +0.811 (slow)
     - 0
     - +0.083 (fast)
     - 0
     - 0
     - no cell added or moved, 6 nets rerouted
   * - 31 release 1.3
     - 313deb7
     - make release from a fresh clone: flow to GDS, SIGNOFF PASS with the release bars (30 passed), own checks, power breakdown, views, comparisons; record renewed before on the same layout with the extra DRC rules
     - +0.811 (slow)
     - 0
     - +0.083 (fast)
     - 0
     - 0
     - 624,901 cells, 474,588 macros; 32.586 mW; 3.77 nF of decaps
   * - 32 release 1.4 change in metal alone
     - 00529a8 to 379beb2
     - change's stage on release 1.3 rebuilt (DEF MD5 5e0d7061): two stopped first runs and their fixes, then 8 spares connected, 21 nets rerouted; frozen, equivalence, spare, mask, own checks and views
     - +0.811 (slow); new paths +2.042
     - 0
     - +0.083 (fast); new paths +0.179
     - 0
     - 0
     - 0 cells added, removed, resized or moved; 888.5 um of wire added on Metal2 to Metal4
   * - 33 function of release 1.4
     - 0499bc5 to f49a4cd
     - patched model, cases and bench on the patched RTL, unit test of bit 12, four mutant draws, the new logic broken by hand
     -
     -
     -
     -
     -
     - 21 of 21 items; coverage 99.7% and 99.6%; 28 of 30 and 19 or 20 of 20 in every draw
   * - 34 sign-off record of release 1.4
     - 379beb2
     - full sign-off on blff-eco with --record and the kit's extra DRC rules (SIGNOFF PASS, 30 passed)
     - +0.811 (slow)
     - 0
     - +0.083 (fast)
     - 0
     - 0
     - 624,901 cells, 474,588 macros; 32.586 mW
   * - 35 release 1.4
     - 0c84e48
     - make release from a fresh clone: release 1.3 rebuilt (DEF MD5 5e0d7061), change's stage, SIGNOFF PASS on blff-eco with the release bars (31 passed), own checks, masks, power breakdown, views, faults; exit 2 from compare-turn_corr without an answer
     - +0.811 (slow); new paths +2.042
     - 0
     - +0.083 (fast); new paths +0.179
     - 0
     - 0
     - 624,901 cells, 474,588 macros; 32.586 mW
   * - 36 release 1.4, exit 0
     - 2e21490
     - make release from a fresh clone: the correction unit compared with release 1.1 in seven proofs through a hybrid (the one proof without an answer in every form tried), SIGNOFF PASS on blff-eco with the release bars (31 passed), own checks, masks, power breakdown, views, faults, five comparisons; exit 0 after 1,700 s
     - +0.811 (slow); new paths +2.042
     - 0
     - +0.083 (fast); new paths +0.179
     - 0
     - 0
     - 624,901 cells, 474,588 macros; 32.586 mW
   * - 37 release 1.3 at the head
     - 59acf0f
     - make release-1.3 from a fresh clone of the head: DEF MD5 5e0d7061, SIGNOFF PASS on blff with the release bars (30 passed), own checks, power breakdown, views against release 1.2's, five comparisons; exit 0 after 1,790 s
     - +0.811 (slow)
     - 0
     - +0.083 (fast)
     - 0
     - 0
     - 624,901 cells, 474,588 macros; 32.586 mW
   * - 38 release 1.4's checksum
     - 2e21490
     - make eco in a clone of release 1.4's commit: release 1.3's DEF 5e0d7061 and release 1.4's 5c7bb206
     -
     -
     -
     -
     -
     -
   * - 39 release 2.0 floorplan attempts
     - 27dfa2d to 56baf11
     - global route on two outlines (1,755,301 and 1,756,397 um2 dies); the first routed with 0 violations once the monitor fences left the column's band mouths, Metal3 kept 0.35 and the corridor between the rows was kept free of cells
     - +0.655 (slow, router's timing)
     - 0
     - +0.081 (fast, router's timing)
     - 0 (attempt 2: 6; release 1.4's RTL before the corridor was kept free: 88)
     - 0
     - die 1,755,301; 26,731 cells after synthesis
   * - 40 release 2.0 record
     - 6697443, 8da1f01
     - full sign-off with --record on blff-compact: SIGNOFF PASS, 29 passed; own checks, power breakdown; an earlier run on the 7 by 6 spare grid failed the spare check at 204.58 um
     - +0.744 (slow)
     - 0
     - +0.083 (fast)
     - 0
     - 0
     - 621,931 cells, 474,588 macros; die 1,755,301; 32.756 mW
   * - 41 release 2.0
     - 8da1f01; f216b25
     - make release from a fresh clone: SIGNOFF PASS on blff-compact with the release bars (29 passed), own checks, power breakdown, views, pin order and faults, exit 0 after 988 s; CI 8 of 8 in 412 s; make release-1.4 from a fresh clone, both checksums, exit 0 after 1,779 s
     - +0.744 (slow)
     - 0
     - +0.083 (fast)
     - 0
     - 0
     - 621,931 cells, 474,588 macros; die 1,755,301; 32.756 mW
   * - 42 sign-off of both lines
     - a19a5b8
     - make signoff from a fresh clone: SIGNOFF PASS on blff-compact (29 passed) and on blff-eco (30 passed), both with the kit's extra DRC rules, own checks, masks and power breakdowns; exit 0 after 3,752 s
     - +0.744 (2.0), +0.811 (1.4)
     - 0
     - +0.083
     - 0
     - 0
     - release 2.0 and release 1.4
   * - 43 the grade's cases and bench
     - 368b481, f5cd22d
     - the locked generator with the register port's cycle constants restated for 6.65 ns, equal to the locked cases at 7.518 ns; the locked bench at 6.65 ns on the head's RTL, 12 runs pass
     -
     -
     -
     -
     -
     -
   * - 44 release 2.1 attempts at 6.65 ns
     - 4357c44, 1a31415
     - eight placed and global-routed attempts with read regions, bits at their pins, memory clocks one buffer up and Metal2 at 0.2; the last routed with 0 violations
     - +0.294 (slow, flow's extraction)
     - 0
     - +0.077 (fast, flow's extraction)
     - 0 (attempt 1: 117; attempts 3 and 4: 23 and 36; attempt 7: 3)
     - 0
     - die 1,755,301; 27,168 cells after synthesis
   * - 45 release 2.1 record
     - f31f895
     - full sign-off with --record on blff-fast: SIGNOFF PASS, 29 passed, the kit's extra DRC rules included; own checks, power breakdown, views, feed points and faults
     - +0.482 (slow)
     - 0
     - +0.094 (fast)
     - 0
     - 0
     - 627,256 cells, 474,588 macros; die 1,755,301; 36.896 mW
   * - 46 release 2.1
     - 9efea66; f31f895
     - make release from a fresh clone: SIGNOFF PASS on blff-fast with the release bars (29 passed), own checks, power breakdown, feed points, views and faults, exit 0 after 1,148 s; CI 9 of 9 in 355 s; make release-2.0 (06dd944a) and make release-1.4 (5e0d7061, 5c7bb206) from fresh clones, exit 0
     - +0.482 (slow)
     - 0
     - +0.094 (fast)
     - 0
     - 0
     - 627,256 cells, 474,588 macros; die 1,755,301; 36.896 mW
   * - 47 sign-off of three lines
     - 811c7e9
     - make signoff from a fresh clone: SIGNOFF PASS on blff-fast (29 passed), blff-compact (29 passed) and blff-eco (30 passed), all with the kit's extra DRC rules, own checks, masks and power breakdowns; exit 0 after 4,897 s
     - +0.482 (2.1), +0.744 (2.0), +0.811 (1.4)
     - 0
     - +0.094 (2.1), +0.083
     - 0
     - 0
     - releases 2.1, 2.0 and 1.4
   * - 48 release 3.0 case set
     - 33d6a4f
     - the locked generator at 32 taps with seven constants restated; the first set failed the restarts run at cycle 8,924 on overlapping release windows; the locked bench 12 of 12 on the derivative's RTL; coverage and mutants on the copy, both survivors proved on the 32-tap units
     -
     -
     -
     -
     -
     - 78 case files
   * - 49 release 3.0 floorplan
     - 2637482
     - four arrangements of memories 3 and 4 to global route; A back to back at x = 320.16 um taken; corridor groups moved a quarter of the end's depth from its inner end
     - +0.629 (global route)
     - 0
     -
     - 0 (A at 616.64: 8; B: 5 and 15)
     -
     - 34,040 cells after synthesis; 58.08% at the floorplan
   * - 50 release 3.0 record
     - 657fd7b; cca7a30
     - a buffer at tm_ramp[7]'s pin for the model check; full sign-off with --record on blff-taps32: SIGNOFF PASS, 28 passed (lock not applicable in the copy), the kit's extra DRC rules included; own checks, power breakdown, views
     - +0.661 (slow)
     - 0
     - +0.070 (fast)
     - 0
     - 0
     - 765,287 cells, 616,288 macros; die 2,345,377; 36.908 mW
   * - 51 release 3.0
     - 57c938d; e31e81e; 74cbcbf
     - make release from a fresh clone: SIGNOFF PASS on blff-taps32 with the release bars (30 passed), own checks, power breakdown, feed points, views and faults, exit 0 after 1,947 s; make release-2.1 (53a12f5a), make release-2.0 (06dd944a) and make release-1.4 (5e0d7061, 5c7bb206) from fresh clones, exit 0; CI 10 of 10 in 1,029 s
     - +0.661 (slow)
     - 0
     - +0.070 (fast)
     - 0
     - 0
     - 765,287 cells, 616,288 macros; die 2,345,377; 36.908 mW
   * - 52 sign-off of four lines
     - 74cbcbf
     - make signoff from a fresh clone: SIGNOFF PASS on blff-taps32 (30 passed), blff-fast (30), blff-compact (30) and blff-eco (31), all with the kit's extra DRC rules, own checks, masks and power breakdowns; exit 0 after 6,433 s
     - +0.661 (3.0), +0.482 (2.1), +0.744 (2.0), +0.811 (1.4)
     - 0
     - +0.070 (3.0), +0.094 (2.1), +0.083
     - 0
     - 0
     - releases 3.0, 2.1, 2.0 and 1.4
   * - 53 fill and density
     - 7462c0f; 79bccba
     - density run on the unfilled GDS: M2.j to M5.j, their window rules and TM1.c fail; the kit's fill alone leaves Metal2 to Metal5 at 21.6 to 24.7%; the own fill, after two forms that broke the fill width and space rules, gives 37.7 to 40.5%
     - +0.661 (slow)
     - 0
     - +0.070 (fast)
     - 0
     - 0
     - every density rule but TM2.c
   * - 54 timing with the fill
     - 79bccba
     - the flow's extraction reads fill (probe +0.295 fF); every class within a fifth of its slack, largest loss 0.203 of 0.253 ns
     - +0.535 with fill (flow)
     - 0
     - +0.095 with fill (flow)
     - 0
     - 0
     - 586,280 fill boxes
   * - 55 supply grid and clock nets
     - 79bccba
     - fast-corner currents of releases 3.1, 2.1, 2.0 and 1.4 within the LEF's DC limits, worst 0.302, 0.361, 0.407, 0.286; clock screen 3.12 on the core_clk root (estimate)
     - +0.661 (slow)
     - 0
     - +0.070 (fast)
     - 0
     - 0
     - 1,175,772 elements checked
   * - 56 release 3.1
     - 79bccba; 7462c0f
     - make release: SIGNOFF PASS on blff-taps32 with the filled GDS and the release bars, density run with every rule but TM2.c, exit 2 on its missing record row; release-3.0, 2.1, 2.0 and 1.4 exit 0 with their checksums
     - +0.661 (slow)
     - 0
     - +0.070 (fast)
     - 0
     - 0
     - DEF eb181f31; 36.908 mW
   * - 57 release 3.2, RTL mends
     - 16c9e21; 9e9f2fc; 9087c3a
     - unit benches and the memory reset check, each failing before its mend and passing after it; locked bench at 24 and 32 taps
     -
     -
     -
     -
     -
     - 35,242 cells after synthesis
   * - 58 release 3.2, layout
     - 3aab006; 9e9f2fc; f0e8674
     - final layout: global route 18 tracks in the gap beside the delay memory, then 0 with the memory set 10 um in; sign-off's crossings and slew failed and were mended
     - +0.683 (slow)
     - 0
     - +0.092 (fast)
     - 0
     - 0
     - DEF e60500f0; 58.55% at the floorplan
   * - 59 release 3.2, record and release
     - e9cf583; 52aec84; 49e6039
     - SIGNOFF PASS on blff-taps32 with --record, 29 passed; density run SIGNOFF OPEN with TM2.c alone; make release exit 2 on the spare check (corrected, then passed) and the fill-timing rule (filter groups' hold, 22 of 101 ps); CI 10 passed in 468 s
     - +0.683 (slow)
     - 0
     - +0.092 (fast)
     - 0
     - 0
     - DEF e60500f0; 37.385 mW
   * - 60 release 3.3, RTL mends
     - 539c8b3; acf1af6; 9c6ad25
     - turn length and register read benches, each failing before the mend and passing after it; unit benches, locked bench at 24 taps, the grade and 32 taps, mutant proofs
     -
     -
     -
     -
     -
     - 35,473 cells after synthesis
   * - 61 release 3.3, layout and record
     - 299ef2f; 08e0137
     - hold margin 0.13 ns for the fill-timing rule; clock gate on an inverted scan enable leaf found by sign-off's equiv and rtl checks and mended; SIGNOFF PASS on blff-taps32 with --record, 29 passed; density run SIGNOFF OPEN with TM2.c alone
     - +0.544 (slow)
     - 0
     - +0.092 (fast)
     - 0
     - 0
     - DEF 77779c83; 37.471 mW
   * - 62 release 3.3, release
     - 08e0137; 2f7b813
     - make release from a fresh clone exit 0 in 5,266 s: SIGNOFF PASS with the release bars, 30 passed; density run OPEN with TM2.c alone; every own check, fault and the checksum passed; CI 10 passed in 559 s
     - +0.544 (slow)
     - 0
     - +0.092 (fast)
     - 0
     - 0
     - DEF 77779c83; 37.471 mW
