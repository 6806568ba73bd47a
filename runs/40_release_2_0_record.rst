Release 2.0 record
==================

The record of ``blff-compact`` was renewed by a full sign-off run with ``--record`` on release 2.0's routed layout (``make compact-signoff-full SIGNOFF_ARGS=--record``, ``-j 4``), at the design inputs of 6697443, whose record was committed in 8da1f01. It passed in 1,239 s:

.. code-block:: text

   signoff compact 1239 s: SIGNOFF PASS blff-compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: synth_cells=26731 die_area_um2=1.7553e+06 core_area_um2=1.6436e+06 cell_area_um2=6.2193e+05
   wire_length_um=1.9961e+06 power_mw=32.756 setup_slack_ns=0.74405 hold_slack_ns=0.083205 ...

The die area goal (at most 1,759,000 um2) and the power goal (at most 34.0 mW) passed among the goals. The locked testbench passed its 12 runs on the head's RTL, and gate-level simulation passed every run on the synthesized and the final netlist from three random states and all ones. Coverage is 99.711% of lines and 99.647% of branches, and the mutants 29 of 30 and 19 of 20. The two survivors are ``active_q`` without reset in ``fir_group``, argued since release 1.2, and ``sample_start_q`` without reset in ``lane_deskew``, which ``make mutant-proofs`` proves equivalent on the head's RTL. ``fir_group`` then became a unit of the proof script (cb0b365), and ``active_q`` without reset is proved equivalent too, since its gate is open in reset and ``shadow_q`` clears at once, so ``make mutant-proofs`` proves 8 of 8. The proof fails, with a difference at ``partial0`` in frame 8, on ``active_q`` loaded from the inverted shadow taps and on ``active_q`` without reset with its gate closed in reset (``checks/mutant_proofs/visible``).

The own checks and the power breakdown were run on the same layout and sign-off's parasitics (``make compact-checks``, ``make power-breakdown``): OUTLINE PASS, CLOCK TREE PASS, GRAY BUSES PASS, RESET X PASS on the RTL and the final netlist, SCAN SHIFT PASS over 8 chains, SPARES PASS (64 groups, worst array site 186.19 um from a group, 128 spare flops, none behind a gate) and POWER BREAKDOWN PASS. An earlier record run on the grid of 7 by 6 had passed sign-off (29 passed, 32.30 mW, setup +0.674 ns, hold +0.071 ns), but the spare check failed it at 204.58 um, since the grid's fourth column fell in the corridor, which holds no cells. The grid became 8 by 6 and the run was repeated.

Release 2.0 against release 1.4. Release 1.4's figures are those of ``make release-1.4`` at f216b25 (run 41), equal to run 36's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.0
     - release 1.4
   * - die, um; area, um2
     - 1,330.56 x 1,319.22; 1,755,301
     - 1,920.96 x 1,220.94; 2,345,377
   * - core, um; area, um2
     - 1,290.24 x 1,273.86; 1,643,585
     - 1,880.64 x 1,175.58; 2,210,843
   * - utilization at the floorplan / with spares and repair (sign-off)
     - 61.48% / 66.7%
     - 45.76% / 49.7%
   * - standard cells placed, um2; share of the rows
     - 621,931; 57.2% of 1,086,916 um2
     - 624,901; 37.4% of 1,669,674 um2
   * - wire, m
     - 1.996
     - 1.912
   * - power, locked workload, mW (goal 34.0)
     - 32.756
     - 32.586
   * - clock / flops / logic / SRAMs, mW
     - 6.992 / 17.831 / 7.537 / 0.396
     - 7.046 / 17.550 / 7.595 / 0.395
   * - setup, function mode, slow / typical / fast, ns
     - +0.744 / +2.317 / +2.616
     - +0.811 / +2.272 / +2.621
   * - setup, shift mode, slow / typical / fast, ns
     - +16.688 / +17.550 / +18.048
     - +17.126 / +17.754 / +18.088
   * - hold, function mode, slow / typical / fast, ns
     - +0.213 / +0.138 / +0.083
     - +0.264 / +0.160 / +0.086
   * - hold, shift mode, slow / typical / fast, ns
     - +0.213 / +0.138 / +0.083
     - +0.264 / +0.160 / +0.083
   * - ``core_clk`` skew and insertion, slow / fast, ns (0.6 and 2.7)
     - 0.207 and 1.915 / 0.110 and 0.829
     - 0.226 and 1.895 / 0.100 and 0.820
   * - ``rx_clk`` skew and insertion, slow, worst, ns (0.5 and 2.7)
     - 0.100 and 1.129
     - 0.054 and 1.139
   * - Gray buses, latest / spread, slow, ns (6.0 and 1.5)
     - 2.005 / 0.360
     - 2.906 / 0.580
   * - Gray buses, latest / spread, fast, ns
     - 0.832 / 0.141
     - 1.210 / 0.230
   * - static drop, worst rail (3%)
     - 0.31% (3.71 mV, VSS)
     - 0.19% (2.23 mV)
   * - spare groups; worst array site, um (200)
     - 64 groups, 1,024 cells; 186.19
     - 57 groups, 912 cells; 191.0
   * - decap, estimate; share of the free sites
     - 1.25 nF; 91.3%
     - 3.77 nF; 96.1%
   * - DRC, LVS, router markers, antennas
     - clean
     - clean

Power is 0.17 mW over release 1.4's. The flops take 0.28 mW more, and the 64 spare groups with their 128 flops take 0.719 mW against 0.636 mW for 57 groups. The clock trees take 0.05 mW less on shorter wires. Hold at the fast corner stays at +0.083 ns, on the register file's write data into memory 0.

The run was not a release run, so the DRC ran the kit's deck with its extra rules (the maximum runset, 1,122 s), and it passed. Sign-off notes that layer density was not checked. The corridor between the rows holds no cells and no fill.
