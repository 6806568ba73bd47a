Release 2.1
===========

``make release`` ran in a fresh clone of 9efea66 with an empty build folder (``THREADS=4``). It synthesized the grade's copy of the sources, ran release 2.1's flow to GDS, signed it off on ``signoff/blff_fast.toml`` with the release bars, ran the own checks and the power breakdown, compared the layout's feed points with release 2.0's, wrote and checked the views, compared the LEF's outline and pins and the pin order with release 2.0's, and showed the new checks failing on their bad inputs. It ended with exit 0 after 1,148 s:

.. code-block:: text

   signoff fast 895 s: SIGNOFF PASS blff-fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   OUTLINE PASS: die 1330.56 x 1319.22 um, 1755301 um2, aspect 1.0086, utilization 61.76%
   SPARES PASS: 66 groups, worst array distance 173.3 um, no spare flop behind a clock gate, 0 cells in use
   OWN CHECKS PASS
   POWER BREAKDOWN PASS
   FEED POINTS PASS: the layout's points equal signoff/blff_compact.power.toml
   VIEWS PASS
   SPEF PASS
   LEF PASS: outline and pins equal to those of release 2.0
   PIN ORDER PASS: equal to that of release 2.0
   CHECK PLACED FAULT PASS: the check failed in the items expected
   SPARES ROWS FAULT PASS: the check failed on a site of a corridor end beyond the array
   PIN ORDER FAULT PASS: the swap of rx_data3[7] rx_data3[6] was caught
   GRADE CASES FAULT PASS
   exit 0 after 1148 s

The final DEF has MD5 53a12f5a, the layout of the record run (run 45), and the record check compared the run's figures with ``blff-fast``'s rows and passed. The report has ``release`` true, verdict ``PASS`` and nothing in ``not_run``. The lock check is not applicable in a clone without the locked files beside it; CI compares them where they are. The release bars leave out the kit's extra DRC rules, which passed in run 45.

``bash .ci/run`` in a fresh clone of 9efea66 with an empty home folder passed 9 steps of 9 in 355 s: the cases, the grade's cases against their generator and its faults, release 1.3's bench on its copy and the fold check, the sign-off checks of the head's RTL and the bench at 6.65 ns on the grade's cases, the mutant proofs, the unit tests, the flows of releases 2.1, 2.0 and 1.3 through scan stitching with their floorplan checks and the checks of releases 2.1 and 2.0 on the design of the release before, both equivalence checks (EQUIVALENT) and the early checks on the DEFs of releases 2.1 and 2.0.

Releases 2.0 and 1.4 from the head
----------------------------------

``make release-2.0`` ran in a fresh clone of f31f895, the head once release 2.1's flow had landed (``THREADS=4``), and ended with exit 0 after 1,351 s: SIGNOFF PASS on ``blff-compact`` with the release bars (29 passed, in 1,162 s), the own checks and power breakdown, the views, release 2.0's floorplan check failing on release 1.3's design and the pin order check failing on two swapped pins, as they must, and ``CHECKSUMS PASS: eco/release_2_0.md5`` (DEF MD5 06dd944a).

``make release-1.4`` ran in another fresh clone of f31f895 and ended with exit 0 after 2,106 s: FOLD PASS, SIGNOFF PASS on ``blff-eco`` with the release bars (30 passed, in 1,761 s), the own checks, masks and power breakdown, the views against release 1.3's, the faults, the five comparisons with release 1.1 passed, and ``CHECKSUMS PASS: eco/release_1_3.md5 eco/release_1_4.md5`` (5e0d7061 and 5c7bb206).

The three runs shared the machine's 15 cores, so their times are longer than each alone.

The feed point comparison's fault (``make fast-feed-points-fault``, failing against release 1.4's points as it must) joined ``make fast-faults`` after 9efea66 and passed in the working tree; CI at b25ee65, the head after run 47, passed 9 steps of 9 in 434 s.
