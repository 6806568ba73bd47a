RTL freeze
==========

The RTL is frozen at commit ae3f73e. From here on an RTL change needs a reason from a report, a review finding or a failing test, and is recorded here with it.

Two RTL changes followed the first runs, each with its cause:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - 885a223
     - the re-timing of each tap set delays it by 1 - p/4 slice instead of p/4
     - the reference model showed the correction moving two cycles for each step of the boundary's offset (run 04)
   * - ae3f73e
     - markers are taken only from seven cycles after the first frame strobe after a core reset
     - a directed test found a marker three cycles after that strobe swapped at 64 cycles with offset 0, where the strobe's grid gives 62 and offset 2

The first full sign-off (run 13) and the own checks on the routed layout called for no further RTL change. The clock skew over the leaf sinks, the Gray bus figures and the four-state reset simulation are layout and verification matters and met their limits there. Line and branch coverage (99.7% and 99.6%) now runs in CI with the bench and the mutants.

The only two lines that no run reaches are the ``default`` item of the access state machine in ``reg_core`` (``rtl/reg_core.sv`` lines 154 and 155), which returns an unused state code to idle. No input leads to that code, so the item stays uncovered, within the 90% bars.
