Sign-off of four lines
======================

``make signoff`` ran in a fresh clone of 74cbcbf with an empty build folder, THREADS=4 and SIGNOFF_JOBS=6. It built and signed off release 3.0 and then releases 2.1, 2.0 and 1.4, each with its own checks and power breakdown, and ended with exit 0 after 6,433 s. The runs were not release runs, so each DRC ran the kit's deck with its extra rules:

.. code-block:: text

   signoff taps32 1966 s: SIGNOFF PASS blff-taps32: 30 passed; not applicable: frozen, rebuilt, levels, faults
   all eight filter groups together: 14.944 mW, 40.5%
   signoff fast 1316 s: SIGNOFF PASS blff-fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff compact 1116 s: SIGNOFF PASS blff-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff eco 1571 s: SIGNOFF PASS blff-eco: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed on each line (OWN CHECKS PASS four times), with the mask comparison of release 1.4 (MASK LAYERS PASS). The layouts kept their checksums: release 3.0 eb181f31, release 2.1 53a12f5a, release 2.0 06dd944a, release 1.3 5e0d7061 and release 1.4 5c7bb206. Release 1.3's flow ran in ``build`` and release 3.0's in ``build/taps32``, in the same build folder, and neither touched the other's results.
