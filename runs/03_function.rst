Testbench, coverage and mutants
===============================

The sign-off command ran ``bench``, ``coverage``, ``mutants`` and ``goals`` on the RTL of commit 9e51a8c with the testbench and cases as they stood then. All ten bench runs passed in Verilator in 1.3 s of simulation.

.. code-block:: text

   PASS  bench        19 of 19 items passed, 15 s
   PASS  coverage     3 of 3 items passed, 18 s
         pass lines: 99.694 % (at least 90), 651 of 653 covered
         pass branches: 99.621 % (at least 90), 263 of 264 covered
   FAIL  mutants      1 of 2 items passed, 102 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 2 set aside)
         pass control: 90 % (at least 70), 18 of 20 caught
   PASS  goals        5 of 5 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - bench_samples_per_cycle
     - 1
     - at least 1
   * - bench_max_lane_latency_cycles
     - 21
     - at most 28
   * - bench_max_lane_latency_spread_cycles
     - 0
     - 0
   * - bench_max_swap_latency_cycles
     - 64
     - at most 64

The surviving mutants show what the testbench does not yet look at:

- ``clock_mux``: the functional core clock inverted. The bench drives and samples away from both edges, so a half-period shift is not seen. A check that the outputs change only after rising edges will catch it.
- ``fir_group``: the active taps never reset. The bench never observes the filter between a core reset and the first swap.
- ``lane_deskew``: the misalignment check of a marker away from its release slot stuck at false, the overrun recovery stuck off, and one bit of the hold window stuck. The bench has no lane that slips or runs fast.
- ``reg_port``: the held address loaded in every cycle instead of at the take. The master holds its address through a register port reset, so the held register is never needed.
- ``lane_deskew``: the sample phase register never reset (control logic).

Directed tests were then added: inputs that change a quarter period after the rising edge with outputs checked at three quarters (the inverted clock), a held first marker after a core reset so that the cleared taps are seen, and a bad marker, a stopped lane clock and an overflow on every lane. The second run, on commit a7d8dd4 from a fresh clone through the CI script, caught 28 of 30 and 18 of 20:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 103 s
         note: survivor 0 (all): rtl/lane_deskew.sv:145: u_lane_deskew.g_lane[2].overrun stuck at 0
         note: survivor 24 (all): rtl/lane_deskew.sv:51: bit 1 of '6'd0 - offset_q' stuck at 0
         note: survivor 104 (control): rtl/reg_port.sv:62: u_reg_port.take stuck at 1
         note: survivor 106 (control): rtl/lane_deskew.sv:200: u_lane_deskew.sample_start_q is never reset

The four survivors stand as known weaknesses of the bench: it has no lane that laps its reader, no marker at the edge of the hold window, no master that changes its address during a register port reset, and it does not look at the slices before the first frame strobe after a core reset.

Later tests (commits 7654740 and 955cfae) lap a lane's reader, stall a lane clock, restart lanes close to a release slot, drive a stray marker into the hold window of a searching lane, drive another address and data through a register port reset, and guard table and delay words against stray writes. On commit 955cfae, from a fresh clone through the CI script, 29 of 30 and 18 of 20 are caught:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 88 s
         note: survivor 19 (all): rtl/tap_interp.sv:100: u_tap_interp.offset_q is never reset
         note: survivor 104 (control): rtl/reg_port.sv:62: u_reg_port.take stuck at 1
         note: survivor 106 (control): rtl/lane_deskew.sv:200: u_lane_deskew.sample_start_q is never reset

None of the three changes what a port shows. ``offset_q`` is loaded with every accepted marker before it is used. ``sample_start_q`` reloads on the first core edge after every reset, which the reset synchronizer guarantees. The held address is copied by the core within three core cycles of the take, before the next ``cfg_clk`` edge, so a master that keeps to the handshake never changes it in time to matter. The first was set aside by the sign-off command in earlier draws and is a survivor here only because its proof ran out of time.

These three claims rested on reasoning when this record was written. Run 22 later proved the first two by equivalence of their units (``make mutant-proofs``), and showed the third at the ports of the ``testmode`` run, where the core takes an access after the port's next edge and a changed address after the accepting edge fails it.
