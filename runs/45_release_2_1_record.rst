Release 2.1 record
==================

The record of the variant ``blff-fast`` in ``runs/signoff.csv`` was written by a full sign-off run, ``make fast-signoff-full SIGNOFF_ARGS=--record``, on the layout of the release: attempt 8 of run 44 with the corridor's spare groups named ``northcorridor`` and ``southcorridor`` (final DEF MD5 53a12f5a, the same at 4 and 8 threads). It was not a release run, so the DRC ran the kit's deck with its extra rules (862 rules), and it passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        8 of 8 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS blff-fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

An earlier full run on the same layout before the groups were renamed (DEF 82ac40b5) gave the same figures and failed only the record check, which had no rows of ``blff-fast`` yet. Sign-off notes that layer density was not checked.

The sdc check read the grade's periods (``core_clk`` 6.65 ns, each ``rx_clk`` 13.3 ns, ``cfg_clk`` and ``test_clk`` 40 ns) against the locked limits, whose periods are the longest allowed, and the bench applied them. The locked bench passed its 12 runs on the grade's cases at 6.65 ns on the RTL and on the synthesized and final netlists, from three random starts and from all ones, the test mode run among them.

Figures against release 2.0 (run 40), from sign-off's report and the own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1, 6.65 ns
     - release 2.0, 7.518 ns
   * - setup slack, function mode, slow / typical / fast
     - +0.482 / +1.438 / +1.748 ns
     - +0.744 / +2.317 / +2.616 ns
   * - setup slack, shift mode, slow / typical / fast
     - +16.946 / +17.655 / +18.038 ns
     - +16.688 / +17.550 / +18.048 ns
   * - hold slack, both modes, slow / typical / fast
     - +0.344 / +0.184 / +0.094 ns
     - +0.213 / +0.138 / +0.083 ns
   * - ``core_clk`` skew and insertion, slow / fast (own check)
     - 0.397 and 1.907 / 0.200 and 0.832 ns
     - 0.207 and 1.915 / 0.110 and 0.829 ns
   * - ``rx_clk`` skew and insertion, slow, worst
     - 0.046 and 1.153 ns
     - 0.100 and 1.129 ns
   * - Gray buses, latest and spread, slow / fast
     - 2.368 and 0.538 / 0.986 and 0.156 ns
     - 2.005 and 0.360 / 0.832 and 0.141 ns
   * - power, workload (typical corner)
     - 36.896 mW (goal 38.4)
     - 32.756 mW (goal 34.0)
   * - clock / flops / logic / SRAMs
     - 7.858 / 20.117 / 8.503 / 0.419 mW
     - 6.992 / 17.831 / 7.537 / 0.396 mW
   * - energy of the workload
     - 1,600.5 nJ in 43,378 ns
     - 1,543.3 nJ in 47,115 ns (run 46's make release-2.0)
   * - wire, vias
     - 2.014 m, 272,571
     - 1.996 m, 259,367
   * - utilization at the floorplan / in sign-off
     - 61.76% / 67.0%
     - 61.48% / 66.7%
   * - standard cells, placed; after synthesis
     - 627,256 um2; 27,168 cells
     - 621,931 um2; 26,731 cells
   * - static drop, worst rail
     - 0.27% (3.18 mV)
     - 0.31% (3.71 mV)
   * - spare groups, cells; worst site to a group
     - 66, 1,056; 173.3 um over every row
     - 64, 1,024; 186.2 um between the rows (307 um over every row)
   * - decap (estimate), share of the free sites
     - 1.23 nF, 91.2%
     - 1.25 nF, 91.3%
   * - DRC, LVS, router markers, antennas
     - clean
     - clean
   * - coverage, lines and branches
     - 99.711% and 99.647%
     - 99.711% and 99.647%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The worst paths by class and the port slack on this layout are in run 44. The two mutant survivors are release 2.0's, ``active_q`` and ``sample_start_q`` without reset, which ``make mutant-proofs`` proves equivalent on the head's sources; the grade does not change the RTL.

The power rises with the clock. At release 2.0's energy per cycle its 32.756 mW would be 37.03 mW at 6.65 ns, and the grade takes 36.896 mW. The clock trees take 0.866 mW more than at release 2.0 and the flops 2.286 mW more. The workload's register accesses take as long in ns at either grade, so its run lasts 43,378 ns against 47,115 ns, not in the ratio of the periods.

``core_clk``'s skew at the slow corner rose from 0.207 to 0.397 ns, within the 0.6 ns limit, because the memories' clock pins now take their clock one buffer ahead of the registers around them (run 44). Hold at the fast corner is +0.094 ns, above release 2.0's +0.083 ns.

The own checks passed on the layout (``make fast-checks``): outline, clock trees, Gray buses, reset-X on the RTL and the final netlist, scan shift through the 8 chains (659 to 683 flops each) and the spare check over every row, SPARES PASS with 66 groups and the worst site 173.3 um from a group. The views passed (``make fast-views``): VIEWS, SPEF and models PASS at both corners, LEF PASS and PIN ORDER PASS against release 2.0's references, and 1,683 and 1,680 of 1,690 model arcs moved by more than 1 ps at the slow and fast corners. The layout's feed points equal release 2.0's file (FEED POINTS PASS).
