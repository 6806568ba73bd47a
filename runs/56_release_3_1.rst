Release 3.1
===========

``make release`` ran in a fresh clone of 79bccba with an empty build folder, THREADS=4, beside the release runs of the earlier lines. It rebuilt release 3.0's layout (DEF MD5 eb181f31), ran the fill stage in 1,053 s and then every part of the release. It ended with exit 2 after 5,171 s, because of one failed check:

.. code-block:: text

   fill 1053 s
   signoff taps32 1338 s: SIGNOFF PASS blff-taps32: 30 passed; not applicable: frozen, rebuilt, levels, faults
   OWN CHECKS PASS
   POWER BREAKDOWN PASS
   signoff taps32_density 2052 s: SIGNOFF FAIL blff-taps32-density (not signed off): 28 passed; failed: record; open: drc; not applicable: frozen, rebuilt, levels, faults
   OPEN ITEMS FAIL: expected SIGNOFF OPEN with drc:rule/TM2.c alone
   EM PASS: 1175772 elements of VDD and VSS within the limits, worst ratio 0.3023 on VDD Metal1 ...
   CLOCK SCREEN FAIL: worst ratio 3.1212 (estimate) on clknet_0__00433_ ..., 33 of 1469 nets of 6 clocks over 1
   FILL CHECK PASS
   FILL TIMING PASS: 18 classes, each loss within a fifth of its slack and every slack at least 0
   FEED POINTS PASS, VIEWS PASS, SPEF PASS, LEF PASS, PIN ORDER PASS
   CHECK PLACED FAULT PASS, FEED POINTS FAULT PASS, PIN ORDER FAULT PASS, TAPS32 CASES FAULT PASS
   FILL CHECK FAULTS PASS, EM FAULT PASS
   CHECKSUMS PASS: eco/release_3_0.md5

The release run on ``blff-taps32`` read the filled GDS: the GDS against the database (every wire and cell), the kit's main DRC deck and LVS passed, with the lock and the record. In the density run every DRC rule passed but TM2.c, which stands open as its one pending row, and the record check had nothing to compare with:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for blff-taps32-density: run once with --record, and commit it

The open-item rule took that for a second failed item and failed, as it must. The density run's row was then written by a full run of ``blff-taps32-density`` with ``--record`` in the repository on the same GDS (``-D gds`` on the clone's ``build/taps32/fill/blff.gds``), and committed. That run and the open-item rule on its report gave:

.. code-block:: text

   SIGNOFF OPEN blff-taps32-density (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record
   blff-taps32-density: OPEN, failed: drc:rule/TM2.c
   OPEN ITEMS PASS: drc:rule/TM2.c is the one open item

``make release`` was not run again after it. The clock screen is an estimate, reported and not judged (run 55).

The earlier lines ran from fresh clones, each with its own empty build folder:

.. list-table::
   :header-rows: 1

   * - command
     - clone
     - result
   * - ``make release-3.0``
     - 7462c0f
     - exit 0 after 1,445 s; SIGNOFF PASS on ``blff-taps32`` with the unfilled GDS and the release bars, 30 passed; own checks, power breakdown, feed points, views, faults; CHECKSUMS PASS eb181f31
   * - ``make release-2.1``, then ``make em-fast``
     - 79bccba
     - exit 0 after 1,696 s; SIGNOFF PASS on ``blff-fast``; CHECKSUMS PASS 53a12f5a; EM PASS, worst 0.361
   * - ``make release-2.0``, then ``make em-compact``
     - 79bccba
     - exit 0 after 1,612 s; SIGNOFF PASS on ``blff-compact``; CHECKSUMS PASS 06dd944a; EM PASS, worst 0.407
   * - ``make release-1.4``, then ``make em-eco``
     - 7462c0f
     - exit 0 after 1,771 s; SIGNOFF PASS on ``blff-eco``; CHECKSUMS PASS 5e0d7061 and 5c7bb206; EM PASS, worst 0.286

Commits 7462c0f and 79bccba differ only in the own fill step and its settings, which releases 3.0 and 1.4 do not read. ``make signoff`` was not run at release 3.1. CI ran in a fresh clone of 9153b9d with an empty home folder (``bash .ci/run``): 11 steps passed and 0 failed in 563 s, the new step ``ci-fill-faults`` among them.
