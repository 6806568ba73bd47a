Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - 01 first synthesis
     - 9e51a8c
     - synthesis
     - met by estimate
     -
     -
     -
     -
     - 463,794 cells, 474,588 macros
   * - 02 placement with scan
     - bb41301
     - placement
     - +1.131 (ideal clocks)
     - 0
     -
     -
     -
     - 1,045,785 design, 47.8% placed
   * - 03 bench, coverage, mutants
     - a7d8dd4
     - RTL
     -
     -
     -
     -
     -
     -
   * - 04 re-timing direction
     - 885a223
     - RTL
     -
     -
     -
     -
     -
     -
