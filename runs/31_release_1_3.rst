Release 1.3
===========

Release 1.3 is commit 313deb7. ``make release`` ran in a fresh clone of it with an empty build folder (``THREADS=8 SIGNOFF_JOBS=6``): the flow from synthesis to GDS, sign-off with the release bars, the own checks, the power breakdown, the hand-off views with their checks against release 1.2's references, and the comparisons of the changed units. The layout is that of the record renewal below (DEF MD5 5e0d7061), built again from the committed files.

Result
------

``make release`` ended with exit 0 after 55 minutes, every step included:

.. code-block:: text

   signoff full 2056 s: SIGNOFF PASS blff: 30 passed; not applicable: frozen, rebuilt, levels, faults
   OWN CHECKS PASS
   POWER BREAKDOWN PASS
   VIEWS PASS
   SPEF PASS
   LEF PASS: outline and pins equal to those of release 1.2
   PIN ORDER PASS: equal to that of release 1.2
   model changes slow: 1687 of 1690 arcs moved by more than 1 ps
   model changes fast: 1678 of 1690 arcs moved by more than 1 ps
   compare-fir_group: passed
   compare-fir_sum: passed
   compare-lane_rx: passed
   compare-tap_interp: passed
   compare-turn_corr: passed

Sign-off's ``report.json`` has ``release`` true, the power goal passed at 32.586 mW against 34.0 mW, and the record check compared all 20 figures with ``runs/signoff.csv``. The fresh build reached the same layout as the record run (DEF MD5 5e0d7061).

The record in ``runs/signoff.csv`` was renewed beforehand on the same layout by a full run with ``--record`` (commit eb7a54b), since sign-off refuses ``--record`` in a release run. That run passed all 29 checks, with the kit's extra DRC rules, which the release run leaves out (drc 4,141 s). The figures that moved against release 1.2's record:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
     - why
   * - power (mW)
     - 31.587
     - 32.586
     - the 114 spare flops are clocked (0.635 mW with their cells), their leaves, and the decaps' leakage (0.062 mW)
   * - cell area (um2)
     - 607,730
     - 624,901
     - 912 spare cells (15,099 um2) and the buffers of the larger trees
   * - wire length (m)
     - 1.885
     - 1.911
     - the spares' clock, reset, scan and tie wires
   * - timed endpoints
     - 27,427
     - 27,769
     - the spare flops' data, scan and reset pins
   * - setup slack (ns)
     - 0.835
     - 0.811
     - new trees and repair
   * - hold slack (ns)
     - 0.044
     - 0.083
     - new trees and repair

Timing and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.2
   * - setup slack, slow / typical / fast (ns)
     - +0.811 / +2.272 / +2.621
     - +0.835 / +2.268 / +2.635
   * - hold slack, slow / typical / fast (ns)
     - +0.264 / +0.160 / +0.083
     - +0.286 / +0.134 / +0.044
   * - gate enables, placed / routed (ns)
     - +1.869 / +1.928
     - +1.869 / +1.856
   * - ``core_clk`` skew and insertion, slow (ns)
     - 0.232 and 1.844
     - 0.173 and 1.762
   * - ``core_clk`` skew and insertion, fast (ns)
     - 0.098 and 0.851
     - 0.089 and 0.775
   * - ``rx_clk`` skew and insertion, slow, worst (ns)
     - 0.055 and 1.135
     - 0.045 and 1.183
   * - ``core_clk`` leaves
     - 782, 6.2 sinks a leaf, at most 8, 104 spare flops
     - 772, 6.3 sinks a leaf
   * - Gray buses, latest and spread, slow (ns)
     - 2.901 and 0.586
     - 2.387 and 0.597
   * - Gray buses, latest and spread, fast (ns)
     - 1.217 and 0.226
     - 0.991 and 0.238

The worst setup path is still the lane-entry crossing under its 6 ns bound, and the worst hold path at the fast corner is a scan path in shift mode. The spare flops join the ``core_clk`` tree as ungated sinks, and the tree holds its skew limit of 0.6 ns with 0.37 ns to spare.

Power
-----

Sign-off's power check on the locked workload read 32.586 mW against the goal of 34.0 mW. ``make power-breakdown`` splits it by class as sign-off does, except that the decaps' 0.062 mW of leakage stands in its fill class where sign-off counts it as combinational.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.3 (mW)
     - release 1.2 (mW)
   * - clock
     - 7.05
     - 6.80
   * - sequential
     - 17.55
     - 16.93
   * - combinational, with the decaps
     - 7.60
     - 7.46
   * - macro
     - 0.40
     - 0.40

The spare groups take 0.635 mW, all of it in their clocked flops, and the six filter groups 11.829 mW together (review row G4).

Spare groups and decaps
-----------------------

``make check-spares`` on the final layout: 57 groups of 16 cells (52 in the array, one for each lane, one at the register port), 912 cells in 15,099.4 um2, the worst array site 190.98 um from a group, each strip group within 4.1 um of its registers' median, 114 spare flops on their domains' ungated trees with no gate above any, each reset like its domain's registers and its data input on a ``tielo``, and 171 tie cells with at most 8 loads. Utilization is 45.76% counted at the floorplan and 46.44% with spares. The finish stage placed 81,551 decaps in 1,004,056 um2, 96.1% of the free sites, about 3.77 nF by the estimate of run 29, 18.6 times the 203 pF switched per core cycle.

Excepted endpoints
------------------

``make excepted-endpoints`` lists 374 endpoints over 24 exception commands on the release 1.3 layout, the same endpoints as release 1.2 (``runs/excepted_endpoints``). At release 1.1 there were 376. The real crossings did not change. The two that left are one endpoint counted twice: the scan data pin of the first ``core_clk`` flop after a lockup latch where chain 3 passed from ``cfg_clk`` to ``core_clk``. At release 1.1 two ``cfg_clk`` flops of the register port stood in chain 3's strip, and at release 1.2 they fell into chain 2's, so chain 3 lost its ``cfg_clk`` segment and its lockup latch (10 latches in all at release 1.1, 9 at release 1.2). The kit's scan flops check their scan data pin whatever ``scan_en`` is, so the crossing bounds of the register port and of lane 0 also take these hand-overs. Every other endpoint of each exception is one that its reason names, and the constraints now say that the crossing bounds take the scan hand-overs too. Two hold cuts (those from the reset ports and to ``scan_out``) match no hold path in functional mode, and their counts come from the setup side.

Views
-----

``make views`` wrote the GDS, LEF, Liberty at both corners, SPEF, netlist, SDC for both modes and the pin order, and passed its checks. The LEF's outline and pins and the pin order equal release 1.2's references. The models agree with flat timing within 10 ps as written, and under the view constraints within 10 ps but for 24 arcs at the slow corner and 8 at the fast one within their allowance on the register port. 1,687 of 1,690 arcs at the slow corner and 1,678 at the fast one moved by more than 1 ps against release 1.2's models, by up to +641.6 ps (clock to ``reg_rdata``, slow); the integration notes list the largest. The view constraints count the port budgets from clock arrivals of 1.742 and 0.752 ns for ``core_clk``, 1.021 and 0.441 ns for ``cfg_clk`` and 2.409 and 0.978 ns for ``test_clk`` (slow and fast).

Function
--------

The locked testbench's twelve runs passed on the RTL, and on the synthesized and final netlists from three random starts and from all ones (24 of 24). Coverage is 99.71% of lines and 99.65% of branches. Sign-off's mutants passed with 29 of 30 and 19 of 20 in the release run (``active_q`` and ``sample_start_q`` without reset survived, as at release 1.2) and with 28 of 30 and 19 of 20 in the record run, whose draw kept mutant 20 (``offset_q`` without reset), which the release run set aside by its rule and redrew. That survivor is proved equivalent (run 26). ``make compares`` compares the changed units with release 1.1 as at release 1.2, since the RTL did not change. All five passed.

CI
--

``bash .ci/run`` passed from a clean clone of 313deb7 with an empty home folder: 7 passed, 0 failed, in about 500 s.

Not run
-------

The release run leaves out the kit's extra DRC rules, which passed on the same layout in the record run. Steady-operation power was not estimated again, since the spare groups and decaps add no switching. The decap capacitance was not measured in any other way than run 29's estimate and simulation.
