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
