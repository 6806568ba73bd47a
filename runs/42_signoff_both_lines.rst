Sign-off of both lines
======================

``make signoff`` ran in a fresh clone of a19a5b8 with an empty build folder (``THREADS=8``, ``-j 4``). It builds release 2.0 and release 1.4 from the head, so that a head change that breaks release 1.4's stage is found there. It ended with exit 0 after 3,752 s:

.. code-block:: text

   signoff compact 1271 s: SIGNOFF PASS blff-compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   OWN CHECKS PASS
   POWER BREAKDOWN PASS
   FOLD PASS: build/eco/src equals the head's rtl tb model tests
   signoff eco 2299 s: SIGNOFF PASS blff-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   OWN CHECKS PASS
   MASK LAYERS PASS
   POWER BREAKDOWN PASS
   exit 0 after 3752 s

Neither run carried the release bars, so both ran the kit's extra DRC rules, which passed: 2,296 s of release 1.4's run and most of release 2.0's. Release 1.4's record check compared its 20 figures with its rows and passed (setup +0.810507 ns, hold +0.082822 ns, 32.586 mW). Release 2.0's figures equal its record (run 40). The lock check is not applicable in a clone without the locked files beside it.
