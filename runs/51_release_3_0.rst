Release 3.0
===========

``make release`` ran in a fresh clone of 57c938d with an empty build folder, THREADS=4, beside the release runs of the earlier lines below. It ended with exit 0 after 1,947 s. The flow rebuilt the record's layout, DEF MD5 eb181f31, and every step passed:

.. code-block:: text

   signoff taps32 1711 s: SIGNOFF PASS blff-taps32: 30 passed; not applicable: frozen, rebuilt, levels, faults
   OUTLINE PASS: die 1920.96 x 1220.94 um, 2345377 um2, aspect 1.5733, utilization 58.08%
   SPARES PASS: 62 groups, worst array distance 186.1 um, no spare flop behind a clock gate, 0 cells in use
   OWN CHECKS PASS
   POWER BREAKDOWN PASS
   all eight filter groups together: 14.944 mW, 40.5%
   FEED POINTS PASS: the layout's points equal signoff/blff.power.toml
   VIEWS PASS
   SPEF PASS
   LEF PASS: outline and pins equal to those of release 1.4
   PIN ORDER PASS: equal to that of release 1.4
   CHECK PLACED FAULT PASS: the check failed in the items expected
   FEED POINTS FAULT PASS: the comparison failed against release 2.0's points, as it must
   PIN ORDER FAULT PASS: the swap of rx_data3[7] rx_data3[6] was caught
   TAPS32 CASES FAULT PASS

The sign-off run had the release bars, compared the lock (2 of 2) and the record (20 of 20 items against the rows of ``blff-taps32``), and ran the kit's DRC deck without its extra rules, which passed in the record run. Its figures equal the record's: setup +0.661 ns, hold +0.070 ns, 36.908 mW, 765,287 um2 of cells, 2.331 m of wire.

The earlier lines ran from fresh clones of the head, each with its own empty build folder and THREADS=4:

.. list-table::
   :header-rows: 1

   * - command
     - clone
     - result
   * - ``make release-2.1``
     - 57c938d
     - exit 0 after 1,487 s; SIGNOFF PASS on ``blff-fast`` with the release bars, 30 passed (the record check now among them); own checks, power breakdown, feed points, views, faults; CHECKSUMS PASS 53a12f5a
   * - ``make release-1.4``
     - 57c938d
     - exit 0 after 2,262 s; SIGNOFF PASS on ``blff-eco`` with the release bars, 31 passed; five comparisons with release 1.1, FOLD PASS; CHECKSUMS PASS 5e0d7061 and 5c7bb206
   * - ``make release-2.0``
     - e31e81e
     - exit 0 after 1,497 s; SIGNOFF PASS on ``blff-compact`` with the release bars, 30 passed; views, faults; CHECKSUMS PASS 06dd944a

Release 2.1 is now built by ``make release-2.1``, which adds the check of its DEF checksum (``eco/release_2_1.md5``) to what ``make release`` ran at release 2.1.

CI ran in a fresh clone of 74cbcbf with an empty home folder (``bash .ci/run``): 10 steps passed and 0 failed in 1,029 s. Its new parts are the derivative's case comparison with both faults, the locked bench at 32 taps on the derivative's copy and cases, the mutant proofs on the 32-tap units, the derivative's flow through scan stitching with its floorplan check and the check's fault, and its early sign-off run on the scan-stitched DEF. CI passed again at 3e6559d, 10 of 10 in 588 s, with no other run on the machine.
