Sign-off of three lines
=======================

``make signoff`` ran in a fresh clone of 811c7e9 with an empty build folder (``THREADS=8``). It built release 2.1 from the grade's copy of the sources, release 2.0 from the head's RTL, and release 1.3 from its copy with release 1.4's change on it, and signed each off on its own configuration. It ended with exit 0 after 4,897 s:

.. code-block:: text

   signoff fast 1286 s: SIGNOFF PASS blff-fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   OWN CHECKS PASS
   POWER BREAKDOWN PASS
   signoff compact 1211 s: SIGNOFF PASS blff-compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   OWN CHECKS PASS
   POWER BREAKDOWN PASS
   signoff eco 2138 s: SIGNOFF PASS blff-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   OWN CHECKS PASS
   MASK LAYERS PASS
   POWER BREAKDOWN PASS
   exit 0 after 4897 s

None of the runs carried the release bars, so all three ran the kit's extra DRC rules, which passed. Each record check compared its figures with its variant's rows and passed. The final DEFs have the MD5 sums 53a12f5a (release 2.1), 06dd944a (release 2.0), 5e0d7061 (release 1.3) and 5c7bb206 (release 1.4), those of runs 45 and 46. The lock check is not applicable in a clone without the locked files beside it.
