Release 1.4
===========

Release 1.4 is commit 0c84e48. ``make release`` ran in a fresh clone of it with an empty build folder (``THREADS=8``). It rebuilt release 1.3 from synthesis to GDS and checked its DEF checksum, then ran the change's stage and sign-off on ``blff-eco`` with the release bars. After that it ran the own checks with the mask comparison, the power breakdown, the hand-off views against release 1.3's references, the faults of the new checks and the comparisons of the changed units with release 1.1.

Result
------

``make release`` ended with exit 2 after 2,143 s. Every step passed except one comparison of release 1.2's units with release 1.1, which had no answer:

.. code-block:: text

   eco: start build/final/blff.def (DEF MD5 5e0d7061, as release 1.3)
   nets_rerouted 21, nets_rerouted_unedited 0, wire_added_um 888.5
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0
   antenna_violations 0, router_violations 0
   signoff eco 1295 s: SIGNOFF PASS blff-eco: 31 passed; not applicable: rebuilt, levels, faults
   OWN CHECKS PASS
   SPARES PASS: 57 groups, worst array distance 191.0 um, no spare flop behind a clock gate, 8 cells in use
   MASK LAYERS PASS (Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4 differ; base layers 0)
   POWER BREAKDOWN PASS (32.586 mW)
   VIEWS PASS
   SPEF PASS
   LEF PASS: outline and pins equal to those of release 1.3
   PIN ORDER PASS: equal to that of release 1.3
   model changes slow: 0 of 1690 arcs moved by more than 1 ps
   model changes fast: 0 of 1690 arcs moved by more than 1 ps
   SPARES FAULTS PASS: the check gave the required result in every case
   MASK LAYERS FAULT PASS: the moved cell fails the check
   unit-flags_overrun-fault: the test failed on a clear that wins, as it must
   compare-fir_group: passed
   compare-fir_sum: passed
   compare-lane_rx: passed
   compare-tap_interp: passed
   compare-turn_corr: FAILED

Sign-off
--------

Sign-off's ``report.json`` has ``release`` true, verdict ``PASS``, and nothing in ``not_run``. The record check compared every figure with the ``blff-eco`` rows of ``runs/signoff.csv`` (run 34) and passed. Excerpts of its items:

.. code-block:: text

   frozen      base_layers 0 changes; placement 0 changes; pins 0 changes; pin_order 0 changes
   setup/func/slow_1p08V_125C   0.81051 ns  u_lane_rx0.entry_q[71] to u_lane_deskew.g_lane[0].g_high.octet_q[5]
   setup/func/typ_1p20V_25C     2.2724 ns   tm_ramp[4] to u_tap_interp.ramp_q[4]
   setup/func/fast_1p32V_m40C   2.6206 ns   tm_frame to u_lane_deskew.frame_seen_q
   hold/func/slow_1p08V_125C    0.26414 ns  u_turn_corr.hold_q[1] to u_turn_corr.u_turn_mem.u_ram/A_DIN[1]
   hold/func/typ_1p20V_25C      0.15953 ns  u_reg_core.command_wdata_q[9] to the tap memory 1 A_DIN[9]
   hold/func/fast_1p32V_m40C    0.085894 ns spare_0_0_flop0/Q to the tap memory 5 rdata_q[0] scan input
   setup/shift slow / typ / fast  17.126 / 17.754 / 18.088 ns
   hold/shift slow / typ / fast   0.26411 / 0.15953 / 0.082822 ns
   power       32.59 mW on the workload run, mode func, typical corner
   ir          VDD 0.157 % (1.88 mV), VSS 0.186 % (2.23 mV), at most 3 %
   routing     0 of 34253 signal nets open; 0 violations
   antenna     0 nets break an antenna rule
   mutants     29 of 30 caught (96.667 %), control 19 of 20 (95 %)
   coverage    lines 99.711 %, 689 of 691

The worst paths of the whole design are release 1.3's; none of them passes through the change. The new paths' worst are those of the stage's own report: setup +2.042 ns (slow) and +5.154 ns (fast) into ``u_reg_core.rdata_q[12]``, and hold +0.512 ns (slow) and +0.179 ns (fast) from ``spare_6_3_flop0`` (now ``u_reg_core.flags_q[12]``) to its scan neighbour, in both modes.

Own checks
----------

The own checks ran on the changed layout with sign-off's parasitics. ``core_clk`` skew and insertion were 0.226 and 1.895 ns (slow) and 0.100 and 0.820 ns (fast); the ``rx_clk`` trees were at most 0.054 and 1.139 ns (slow). The Gray buses' latest arrival was 2.906 ns (slow) and 1.210 ns (fast), the spread at most 0.580 and 0.230 ns. The reset check found 33 output bits known after reset on the patched RTL and on the changed netlist. All eight chains of 660 to 679 flops shifted.

The comparison without an answer
--------------------------------

``compare-turn_corr`` proves the correction unit of release 1.2 equal to that of release 1.1. It did so in run 31, on an earlier machine, from the same RTL, scripts and tool version. Here each release proved equal to its own netlist, but the proof between the two netlists ended as ``INCONCLUSIVE`` (exit 2) after about 540 s of its 1,800 s budget. The checker found no partner for ``u_turn_corr.u_turn_mem.read_issued_q`` and the four clock gates that release 1.2 added. A second run of the comparison alone gave the same result from the same netlists, byte for byte. No answer is not a pass, so the release's exit status is 2. A proof of release 1.1's word-level reference straight against release 1.2's netlist, with that netlist's stages as hints, was tried once by hand; the checker refused to read the reference (``parameters on an instance``, exit 4), since it reads word-level cells only in its first design and not that instance form. The unit is not changed by release 1.4, and this comparison stays open. Run 36 records the forms tried afterwards, the comparison in parts that replaced the one proof, and ``make release`` at 2e21490, which ended with exit 0.

Not run
-------

The release run leaves out the kit's extra DRC rules, which passed on the same layout in run 34. ``make release-1.3`` was not run at the head; its layout is the start of this run, checked against release 1.3's checksum.

CI
--

``bash .ci/run`` passed from a clean clone of 0c84e48 with an empty home folder: 8 passed, 0 failed, in 232 s. Its steps include the patched model's tests, its cases against a fresh generation and the patched bench on the patched RTL (21 of 21 items).
