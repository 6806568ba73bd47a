Release of release 3.3
======================

``make release`` ran in a fresh clone of 08e0137 with an empty build folder, THREADS=4, beside nothing else. It rebuilt the layout with the record runs' DEF (77779c83), ran the fill in 860 s and then every part of the release, and ended with exit 0 after 5,266 s:

.. code-block:: text

   signoff taps32 1330 s: SIGNOFF PASS blff-taps32: 30 passed; not applicable: frozen, rebuilt, levels, faults
   OWN CHECKS PASS
   POWER BREAKDOWN PASS      (37.471 mW; filter groups together, 8 of them: 15.408 mW, 41.1%)
   signoff taps32_density 2206 s: SIGNOFF OPEN blff-taps32-density (not signed off): 29 passed; open: drc
   OPEN ITEMS PASS: drc:rule/TM2.c is the one open item
   EM PASS: 1178650 elements of VDD and VSS within the limits, worst ratio 0.2427 on VSS Metal1
   FILL CHECK PASS
   FILL TIMING PASS: 18 classes, each loss within a fifth of its slack and every slack at least 0
   FEED POINTS PASS: the layout's points equal signoff/blff.power.toml
   VIEWS PASS, SPEF PASS, models slow and fast PASS
   LEF PASS: outline and pins equal to those of release 1.4
   PIN ORDER PASS: equal to that of release 1.4
   SCAN ENABLE FAULT PASS, SPARE FAULT PASS, PIN ORDER FAULT PASS, FEED POINTS FAULT PASS,
   CHECK PLACED FAULT PASS, TAPS32 CASES FAULT PASS, FILL CHECK FAULTS PASS, EM FAULT PASS
   CHECKSUMS PASS: eco/release_3_3.md5

The clock screen, an estimate that the release reports and does not judge, put 32 of 1,529 clock nets over the DC average limit, worst 2.50 times on the root net of ``core_clk``. Against release 1.4's models, 1,675 of 1,690 arcs at the slow corner and 1,646 at the fast one moved by more than 1 ps, and every arc is within its allowance of the written constraints.

Density with the fill, Metal2 to Metal5, over the die: 37.98, 37.18, 39.76 and 40.20%, and at least 35.97, 30.43, 30.05 and 28.73% in every 800 um window at a 50 um step.

``bash .ci/run`` in a fresh clone of 2f7b813 with an empty home folder: 10 passed, 0 failed, in 559 s.
