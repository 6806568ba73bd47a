Release 1.3 at the head
=======================

``make release-1.3`` ran in a fresh clone of 59acf0f, the head after release 1.4's records, with an empty build folder (``THREADS=8``). It builds release 1.3 from the head's RTL, testbench, cases, model and scripts, signs it off on ``signoff/blff.toml`` with the release bars, and compares its views with release 1.2's references. It ended with exit 0 after 1,790 s:

.. code-block:: text

   signoff full 1530 s: SIGNOFF PASS blff: 30 passed; not applicable: frozen, rebuilt, levels, faults
   OWN CHECKS PASS
   SPARES PASS: 57 groups, worst array distance 191.0 um, no spare flop behind a clock gate, 0 cells in use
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

The final DEF has MD5 5e0d7061750aa018992ce07f0fa2f459, release 1.3's checksum (``eco/release_1_3.md5``). Sign-off's ``report.json`` has ``release`` true, verdict ``PASS`` and nothing in ``not_run``. Its figures equal those of release 1.3 in run 31 and of the record rows ``blff``: power 32.5857 mW, setup slack +0.810507 ns, hold slack +0.082824 ns, 26,712 cells after synthesis, 1,911,450.575 um of wire, mutants 29 of 30 and 19 of 20, 99.711% of lines. The model arcs that moved are those that moved from release 1.2 to release 1.3 (run 31).

The kit's extra DRC rules were left out, as in every release run; they passed on this layout in run 31.
