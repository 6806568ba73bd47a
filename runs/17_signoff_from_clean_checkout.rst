Sign-off from a clean checkout
==============================

``make signoff`` ran in a fresh clone of commit e67f88b, with an empty build folder, 8 threads for the flow and 8 cores for sign-off. The commit has the frozen RTL, the later tests and the final stage's extraction with the technology's via resistance. The flow took about 5 minutes and sign-off 43 minutes, and the own checks followed.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2538 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS blff: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SCAN SHIFT PASS: 8 chains
   OWN CHECKS PASS

The final DEF is byte for byte the one of run 15 (MD5 7f92d55b), so the layout repeats from the committed files, and every recorded figure lies within 2% of ``runs/signoff.csv``. The timing, drop, clock and Gray bus figures equal run 15's: setup slack 0.965 ns at the slow corner, hold slack 0.081 ns at the fast corner, 0.19% drop, Gray buses at 1.897 ns and 0.391 ns at the slow corner. Mutants now catch 29 of 30 (96.7%) and 18 of 20.
