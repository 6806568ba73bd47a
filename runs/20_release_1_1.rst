Release 1.1
===========

``make release`` ran in a fresh clone of commit 745114f with an empty build folder, 8 threads for the flow and 10 cores for sign-off. It synthesized the new RTL, rebuilt release 1.0 from the committed files with the RTL change taken back out (94 s), ran the three ECO stages (4, 11 and 8 s), ran sign-off with the release bars (631 s), the own checks and ``make views`` with its checks, in 14 minutes in all.

.. code-block:: text

   start: DEF of release 1.0, MD5 7f92d55bc6c3cbc7d8fc098e96b8059b
   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 8 changes
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS blff: 31 passed; not applicable: rebuilt, levels, faults
   OWN CHECKS PASS
   VIEWS PASS
   SPEF PASS
   view constraints: models slow: PASS, 1639 of 1690 arcs within 10 ps and 51 within their allowance
   written constraints: models slow: PASS, 1690 arcs within 10 ps
   view constraints: models fast: PASS, 1680 of 1690 arcs within 10 ps and 10 within their allowance
   written constraints: models fast: PASS, 1690 arcs within 10 ps
   LEF PASS: equal to that of release 1.0 (468e0119)
   model changes slow: 252 of 1690 arcs moved by more than 1 ps
   model changes fast: 29 of 1690 arcs moved by more than 1 ps

The final DEF of the ECO is the one of run 19 (MD5 20dc74dc), and every figure of the record equals run 19's, against which ``runs/signoff.csv`` was renewed. The frozen check again counted 26 cells added, none removed, resized or moved, and 87 nets rerouted.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - run 18, release 1.0
     - run 20, release 1.1
   * - setup slack, func, slow / typical / fast
     - +0.965 / +2.358 / +2.685 ns
     - +0.965 / +2.358 / +2.685 ns
   * - hold slack, func, slow / typical / fast
     - +0.229 / +0.133 / +0.081 ns
     - +0.229 / +0.133 / +0.081 ns
   * - setup slack, shift, slow / typical / fast
     - +17.178 / +17.830 / +18.161 ns
     - +17.178 / +17.830 / +18.161 ns
   * - hold slack, shift, slow / typical / fast
     - +0.229 / +0.133 / +0.081 ns
     - +0.229 / +0.133 / +0.081 ns
   * - core_clk skew and insertion, slow
     - 0.177 and 1.676 ns
     - 0.179 and 1.678 ns
   * - Gray bus latest arrival and spread, slow / fast
     - 1.897 and 0.391 / 0.788 and 0.148 ns
     - 1.897 and 0.391 / 0.788 and 0.148 ns
   * - static drop, worst rail
     - 0.19%
     - 0.19% (2.3 mV)
   * - power, workload
     - 42.4 mW
     - 42.4 mW
   * - lane latency, its spread over 20 restarts, swap at the shortest turn
     - 21, 0 and 64 cycles
     - 21, 0 and 64 cycles
   * - coverage, lines and branches
     - 99.7% and 99.6%
     - 99.7% and 99.6%
   * - mutants caught, all and control
     - 29 of 30 and 18 of 20
     - 29 of 30 and 18 of 20
   * - crossings
     - 853
     - 853
   * - scan chains
     - 648 to 649 flops
     - 648 to 651 flops, all flushed

The mutants that survive are those of release 1.0. Mutant 20, ``u_tap_interp.offset_q`` without its reset, was set aside by sign-off's own rule in run 19 and survived here. Its verdict turns on whether sign-off's analysis of it finishes in its time, not on the start state, which the first version of this record gave as the cause (run 22). It is proved equivalent in run 22.

The start needs no history. A clone of the head with one commit only (``git clone --depth 1``) ran ``make start`` with 4 threads in 133 s and reached the same DEF, MD5 7f92d55b: the stage copies the committed files and takes the RTL change back out with ``eco/saturation_flags.patch``. CI (``bash .ci/run``) passed from a clean clone of db82a00 in 5.4 minutes, 6 steps passed and none failed, the ECO and the equivalence of its netlist among them.

At a release of this size sign-off leaves out the kit's extra DRC rules. They passed on the same layout in run 19.
