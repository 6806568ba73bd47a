Release 2.0
===========

``make release`` ran in a fresh clone of 8da1f01 with an empty build folder (``THREADS=8``). It synthesized the head's RTL, ran release 2.0's flow to GDS, signed it off on ``signoff/blff_compact.toml`` with the release bars, ran the own checks and the power breakdown, wrote and checked the views, compared the pin order with release 1.4's, and showed the two new checks failing on their bad inputs. It ended with exit 0 after 988 s:

.. code-block:: text

   signoff compact 860 s: SIGNOFF PASS blff-compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   OUTLINE PASS: die 1330.56 x 1319.22 um, 1755301 um2, aspect 1.0086, utilization 61.48%
   SPARES PASS: 64 groups, worst array distance 186.2 um, no spare flop behind a clock gate, 0 cells in use
   OWN CHECKS PASS
   POWER BREAKDOWN PASS
   VIEWS PASS
   SPEF PASS
   model changes slow: 1683 of 1690 arcs moved by more than 1 ps
   model changes fast: 1674 of 1690 arcs moved by more than 1 ps
   PIN ORDER PASS: 452 pins on the same sides in the same order, supply straps not compared by place
   CHECK PLACED FAULT PASS: the check failed in the items expected
   PIN ORDER FAULT PASS: the swap of rx_data3[7] rx_data3[6] was caught
   exit 0 after 988 s

The final DEF has MD5 06dd944a, the layout of the record run (run 40), and sign-off's figures equal the record's. Its ``report.json`` has ``release`` true, verdict ``PASS`` and nothing in ``not_run``. The lock check is not applicable in a clone without the locked files beside it; CI compares them where they are. The release bars leave out the kit's extra DRC rules, which passed in run 40.

``bash .ci/run`` in a fresh clone of 8da1f01 with an empty home folder and ``THREADS=4`` passed 8 steps of 8 in 412 s: the cases, release 1.3's bench on its copy and the fold check, the sign-off checks of the head's RTL, the mutant proofs, the unit tests, both flows with their floorplan checks and release 2.0's check on release 1.3's design, both equivalence checks (EQUIVALENT) and the early check on release 2.0's DEF.

Release 1.4 from the head
-------------------------

``make release-1.4`` ran in a fresh clone of f216b25, the head after release 2.0's flow had landed, with an empty build folder (``THREADS=4``). It rebuilt release 1.3 from its copy of the sources, checked the patched copy against the head's files, ran the change's stage, signed release 1.4 off on ``signoff/blff_eco.toml`` with the release bars, and ended with exit 0 after 1,779 s:

.. code-block:: text

   FOLD PASS: build/eco/src equals the head's rtl tb model tests
   signoff eco 1443 s: SIGNOFF PASS blff-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   OWN CHECKS PASS
   MASK LAYERS PASS
   POWER BREAKDOWN PASS
   LEF PASS: outline and pins equal to those of release 1.3
   PIN ORDER PASS: equal to that of release 1.3
   model changes slow: 0 of 1690 arcs moved by more than 1 ps
   SPARES FAULTS PASS: the check gave the required result in every case
   compare-fir_group: passed
   compare-fir_sum: passed
   compare-lane_rx: passed
   compare-tap_interp: passed
   compare-turn_corr: passed
   build/final/blff.def: OK
   build/eco/final/blff.def: OK
   CHECKSUMS PASS: eco/release_1_3.md5 eco/release_1_4.md5
   exit 0 after 1779 s

Release 1.3's DEF kept 5e0d7061 and release 1.4's kept 5c7bb206, the checksum taken at 2e21490 (run 38). Its sign-off figures equal run 36's. The same target ran again in a fresh clone of ba7c079, after the mutant proofs moved to the head's sources, and ended with exit 0 after 1,871 s with the same lines (SIGNOFF PASS blff-eco, 30 passed, in 1,541 s, both checksums, five comparisons passed).
