Sign-off with the completed bench
=================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran in a fresh clone of commit bc5cac7 with an empty build folder. It synthesized the RTL, rebuilt release 1.0 from the committed files with the RTL change taken back out (99 s, DEF MD5 7f92d55b), ran the ECO stages (5, 9 and 9 s), ran the full sign-off with the kit's extra DRC rules (2,683 s), the own checks and the power breakdown. The RTL and layout are those of release 1.1, and the bench, cases, model and specification those of run 22. Later commits change documents only.

.. code-block:: text

   PASS  bench        21 of 21 items passed, 20 s
   PASS  coverage     3 of 3 items passed, 149 s
   PASS  gatesim      24 of 24 items passed, 320 s
   PASS  power        9 of 9 items passed, 353 s
   PASS  mutants      2 of 2 items passed, 559 s
           note: survivor 20 (all): rtl/tap_interp.sv:100: u_tap_interp.offset_q is never reset
           note: survivor 106 (control): rtl/lane_deskew.sv:200: u_lane_deskew.sample_start_q is never reset
   PASS  drc          3 of 3 items passed, 2676 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS blff: 31 passed; not applicable: rebuilt, levels, faults
   SCAN SHIFT PASS: 8 chains
   OWN CHECKS PASS
   POWER BREAKDOWN PASS

The ECO's DEF is that of runs 19 and 20 (MD5 20dc74dc), and every figure of the record equals run 20's, so ``runs/signoff.csv`` was not renewed. The power of the workload is 42.422 mW as before, which confirms that the ``workload`` run drives the block as it did: its clocks, stimulus and activity did not change with the new checks. The gate-level runs passed all twelve bench runs, the ``testmode`` run among them, on the synthesized and the final netlist from three random starts and from all ones.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - run 20, release 1.1
     - run 23
   * - setup slack, func, slow / typical / fast
     - +0.965 / +2.358 / +2.685 ns
     - +0.965 / +2.358 / +2.685 ns
   * - hold slack, func, slow / typical / fast
     - +0.229 / +0.133 / +0.081 ns
     - +0.229 / +0.133 / +0.081 ns
   * - core_clk skew and insertion, slow
     - 0.179 and 1.678 ns
     - 0.179 and 1.678 ns
   * - static drop, worst rail
     - 0.19% (2.3 mV)
     - 0.19% (2.3 mV)
   * - power, workload
     - 42.4 mW
     - 42.4 mW
   * - bench runs, their Verilator time
     - 11, 1.8 s
     - 12, 1.8 s
   * - coverage, lines and branches
     - 99.7% and 99.6%
     - 99.7% and 99.6%
   * - mutants caught, all and control
     - 29 of 30 and 18 of 20
     - 29 of 30 and 19 of 20
   * - scan chains
     - 648 to 651 flops, all flushed
     - 648 to 651 flops, all flushed

Mutant 20 survived here, with sign-off's analysis not finished in its time, as in run 20 and in CI, and was set aside in the draws of run 22. Both survivors are proved equivalent by ``make mutant-proofs``. CI (``bash .ci/run``) passed from clean clones of commits 275a99c and 006e124 in 8.4 and 8.1 minutes, with 7 steps passed and none failed each time, the mutant proofs among them.
