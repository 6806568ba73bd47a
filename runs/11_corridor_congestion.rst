Global route through the corridors
==================================

Global routing of the clock tree database of run 10, with the layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5, left 1,522 tracks of overflow. Nearly all of it was upright, in the two corridors between the memory rows:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          166990         43065           25.79%             0 /  8 / 1256
   Metal3          288516         69966           24.25%             5 /  0 / 27
   Metal4          403424         75914           18.82%             0 /  2 / 237
   Metal5          546710         71626           13.10%             1 /  0 /  2
   [INFO GRT-9011] Tightest area (1252.8, 1065.6) (1281.6, 1094.4) um: 116% of what detailed routing can fill

The monitor registers were fenced in a column as wide as the corridor and 253 um deep, from the north edge of the core down past the memory row. The corridor then carried each monitor bit twice, from the pin to its register and from the register on to the next stage, on about 200 tracks that the adjustments leave on Metal2 and Metal4 in 81 um. Lower adjustments alone did not clear it (167 tracks left at 0.3 on Metal2), and an adjustment for the corridor region only added to the cut.

The fence now stands inside the memory row, three times as wide as the pin span and at the same density, so that only the wires from the pins pass the corridor. That left 4 tracks at the corridor mouths, where the wires fan out into the fence. On a clean rebuild with a new netlist the same placement left 5, all at the north mouth, so the fence is now also set back 20 um from the mouth. The global route stage stops when any overflow is left or setup misses by more than 5% of the core clock period, and it stopped on those 5 tracks.

.. list-table::
   :header-rows: 1

   * - fence
     - overflow (tracks)
     - slow setup WNS after the tree (ns)
   * - corridor column, north edge down
     - 1,522
     - 0.920
   * - inside the row, 3 pin spans wide
     - 4 (5 on the rebuild)
     - 0.966
   * - the same, set back 20 um
     - 0
     - 0.853

With the setback the overflow is 0 at the notes' adjustments and also at 0.55 on Metal2 and 0.45 on Metal3. Detailed routing of the whole block takes about 30 s with 4 threads, so the adjustments are not needed for speed here.

Not checked here: the monitor stage timing by itself, which stays inside the core clock's WNS of 0.85 ns.
