Re-timing direction
===================

The reference model, written from the interface document, showed that the correction of a turn moved by two cycles for each step of the boundary's offset p. With a fixed ``ADVANCE``, a turn of 50.25 slices therefore spread the correction over about six cycles, which is the fault that review finding R3 set out to remove.

The cause was the direction of the re-timing. The slice that holds the boundary starts p cycles before it, so without re-timing a turn's filter results stand p cycles early. The documented formula, h[i] = ((4 - p) b[i] + p b[i - 1]) / 4, delayed the set by another p/4 slice instead of taking the offset out.

The set is now delayed by 1 - p/4 slice, h[i] = (p b[i] + (4 - p) b[i - 1]) / 4, which puts every turn's results exactly one slice after its boundary. The hardware keeps its neighbour in the group before, and only the two weights change places. The one slice is a constant part of the block's own latency and goes into ``ADVANCE`` (27 cycles in the cases in place of 23). The cost is that the last tap of a blended set enters with weight p/4 only, so a table must let the response die out within 23 slices.

The ``turns`` case now carries a single-slice pulse at offsets 0 and 2 and checks the centre of its correction against the same bunch one turn later:

.. list-table::
   :header-rows: 1

   * - offset
     - pulse samples
     - correction centre at the DAC, expected
     - with the old formula
     - with the new one
   * - 0
     - 1592 to 1595
     - 1692
     - 1687.81 (generation stops)
     - 1691.93
   * - 2
     - 1992 to 1995
     - 2092
     - not reached
     - 2092.00

The remaining 0.07 cycles come from the floor in the interpolation. The unit test of the back end (26,964 checks) and all ten bench runs pass on the changed RTL.
