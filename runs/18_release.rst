Release 1.0
===========

``make release`` ran in a fresh clone of commit 77cb95e with an empty build folder, 8 threads for the flow and 8 cores for sign-off. It rebuilt the layout from RTL to GDS, ran sign-off with the release bars, the own checks and ``make views`` with its checks. The whole run took 16.5 minutes: about 2 for the flow, 818 s for sign-off, and a minute each for the own checks and the views. The same run on commit 1c2bf9e, before the equivalence step's make target was renamed, gave the same verdict and every figure the same (sign-off 748 s).

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS blff: 30 passed; not applicable: frozen, rebuilt, levels, faults
   OWN CHECKS PASS
   VIEWS PASS
   SPEF PASS
   view constraints: models slow: PASS, 1639 of 1690 arcs within 10 ps and 51 within their allowance
   written constraints: models slow: PASS, 1690 arcs within 10 ps
   view constraints: models fast: PASS, 1680 of 1690 arcs within 10 ps and 10 within their allowance
   written constraints: models fast: PASS, 1690 arcs within 10 ps

The final DEF is again the one of runs 15 and 17 (MD5 7f92d55b), and every figure equals run 17's, so ``runs/signoff.csv`` was not renewed. The die area of 2,345,377 um2 meets the new goal of at most 2,345,400 um2.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - run 17
     - run 18
   * - setup slack, slow / typical / fast
     - +0.965 / +2.358 / +2.685 ns
     - +0.965 / +2.358 / +2.685 ns
   * - hold slack, slow / typical / fast
     - +0.229 / +0.133 / +0.081 ns
     - +0.229 / +0.133 / +0.081 ns
   * - Gray bus latest arrival and spread, slow
     - 1.897 and 0.391 ns
     - 1.897 and 0.391 ns
   * - Gray bus latest arrival and spread, fast
     - 0.788 and 0.148 ns
     - 0.788 and 0.148 ns
   * - core_clk skew and insertion, slow
     - 0.177 and 1.676 ns
     - 0.177 and 1.676 ns
   * - static drop, worst rail
     - 0.19%
     - 0.19% (VSS, 2.3 mV)
   * - lane latency and its spread over 20 restarts
     - 21 and 0 cycles
     - 21 and 0 cycles
   * - marker to tap swap at the shortest turn
     - 64 cycles
     - 64 cycles
   * - coverage, lines and branches
     - 99.7% and 99.6%
     - 99.7% and 99.6%
   * - mutants caught, all and control
     - 29 of 30 and 18 of 20
     - 29 of 30 and 18 of 20
   * - crossings
     - 853
     - 853

At a release of over 10,000 cells, sign-off leaves out the kit's extra DRC rules and says so in a note. Those rules passed on the same layout in runs 15 and 17. Sign-off's note that density was not checked also stands as in those runs.

Views
-----

The views were written from the final database of this run. The view SDC files read as plain SDC (74 commands in ``func``, 17 in ``shift``). Both corner SPEF files hold their nets' capacitance within 0.0000% of the nominal extraction times 1.12 and 0.88 (294.526 and 231.414 pF against 262.970 pF). The comparison of the models with flat timing and its figures are in the integration notes.

Each new check was seen to fail on a bad input before this run:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - check
     - bad input and result
   * - view SDC
     - the old copy of ``blff_func.sdc`` failed three ways (a ``source`` line, a path, ``invalid command name "source"``), a register renamed in ``blff_shift.sdc`` failed as a pin not in the views, and an added ``at_mean_arrival`` call and a port pattern that matches nothing failed
   * - SPEF
     - a file with the old unit of 1.12 pF failed on the unit's multiplier
   * - models
     - a model with one ``dac0_out`` arc 50 ps late failed at 53.4 ps, a removed setup arc failed as missing, a ``reg_addr[14]`` setup figure 20 ps off failed beyond its allowance (-44.4 ps)
   * - crossings
     - naming bit 2 of the read pointer instead of bit 3 failed with the four bit-3 crossings unlisted

Drop at other strap offsets
---------------------------

The chip's TopMetal2 straps are not yet placed, so the drop was also taken, by sign-off's ``ir`` check alone, with feed points for the first VDD strap at 37.5 um and at 10 um above the south edge. The first reads 0.183% and the second 0.190%, against 0.19% at the 75 um of the committed feed points. The block's share of the 3% is set at 0.5% in the integration notes on that basis.

Not run
-------

The LEF has not been used in a chip route, and the models have not been read by a chip's own timing tool. The slew behaviour of the models' setup tables was measured on ``reg_addr[14]`` and ``drive0_in[3]`` only. The reset inputs and ``scan_out`` are left out of the model comparison, because the model has no counterpart of their exceptions.
