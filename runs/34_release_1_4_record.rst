Sign-off record of release 1.4
==============================

The record of the variant ``blff-eco`` in ``runs/signoff.csv`` was renewed by a full sign-off run of its own, ``make eco-signoff-full SIGNOFF_ARGS=--record``, on the changed layout of run 32 at commit 379beb2, with the kit's extra DRC rules. Sign-off refuses ``--record`` in a release run, so the release run (run 35) compares with this record. The design files, patches, constraints and sign-off configuration of 379beb2 are those of the release commit 0c84e48; the commits between add the record itself and the pictures.

Result
------

The run took 5,221 s, of which 5,020 s were the DRC run with the extra rules.

.. code-block:: text

   SIGNOFF PASS blff-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check against the rebuilt release 1.3 DEF passed with the base layers, placement, pins, pin order, outline and clock tree kept and nothing excepted. ``equiv`` (the changed netlist against the patched RTL's synthesis) and ``rtl`` (against the patched RTL) passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.3
   * - setup slack, slow / typical / fast (ns)
     - +0.811 / +2.272 / +2.621
     - +0.811 / +2.272 / +2.621
   * - hold slack, slow / typical / fast (ns), function mode
     - +0.264 / +0.160 / +0.086
     - +0.264 / +0.160 / +0.086
   * - hold slack, fast, shift mode (ns)
     - +0.083
     - +0.083
   * - power, locked workload, typical (mW)
     - 32.586: clock 7.046, sequential 17.550, combinational 7.595, macro 0.395
     - 32.586
   * - static drop, worst rail
     - 0.186% (2.232 mV)
     - 0.19%
   * - gate-level runs of the patched bench
     - 24 of 24
     - 24 of 24 (locked bench)
   * - mutants on the patched RTL, all and control
     - 29 of 30 (96.7%) and 19 of 20 (95%)
     - 28 of 30 and 19 of 20 in its record run

The figures of ``runs/signoff.csv`` that moved against release 1.3's record, and why:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
     - why
   * - power (mW)
     - 32.5857
     - 32.5865
     - the spare flop that now holds bit 12 and the 21 rerouted nets
   * - cells after synthesis
     - 26,712
     - 26,731
     - the record counts the synthesis of the patched RTL, with the event term and bit 12
   * - timed endpoints
     - 27,769
     - 27,771
     - bit 12 of ``flags_q`` and its read into ``rdata_q[12]``
   * - wire length (m)
     - 1.91145
     - 1.91234
     - the 888.5 um that the change adds
   * - hold slack (ns)
     - 0.082824
     - 0.082822
     - a rerouted net's load on a scan path in shift mode

Cell area, core and die area, setup slack, exceptions, excepted endpoints, delay bounds, period and the bench figures are release 1.3's.

Not kept
--------

The run's report folder was lost with the machine that ran it, so no excerpt of its reports is committed beside the figures above, which were read from it when it ended and stand in the record. Run 35 commits excerpts of the release run's reports on the same layout.
