Release 1.4 change in metal alone
=================================

``make eco`` rebuilt release 1.3 from the head's files, compared its DEF with ``eco/release_1_3.md5`` (5e0d7061, equal) and ran ``flow/eco.tcl`` on its final database. The stage takes 25 s, and the GDS 12 s more.

First runs
----------

The first run stopped before any edit: ``no net is the write decode of all twelve flags``. Synthesis gave the FLAGS write decode to the twelve clear gates through two inverters of one net (``_01203_`` and ``_01208_``, six loads each), so no single net reached all twelve. The stage now takes every copy that reaches two or more clear gates, requires them to cover all twelve and to come from one net, and uses the copy with the fewest loads nearest the read decode.

The second run made the change with no cell changed and no violation, and stopped on the layer check. Three tapped nets (``_01138_``, ``_01203_`` and ``u_reg_core.command_wdata_q[12]``) had been routed partly on Metal5, 670.6 um in all, two of which had no Metal5 before. Lowering the global router's Metal5 capacity for the change still left two on Metal5. The router's own layer-range command, given to every touched net through the hook ``tools/eco_layers.tcl``, kept all of them on Metal2 to Metal4, and the stage now fails if any touched net reaches Metal5.

Editing ``tools/flow.mk`` for the synthesis of the patched copy also changed an input of every release 1.3 stage, so make rebuilt release 1.3 from synthesis. It reached the same DEF (MD5 5e0d7061), and the command moved to ``tools/eco.mk`` so that every input of release 1.3's flow stays as released.

The change
----------

.. list-table::
   :header-rows: 1

   * - term
     - net
     - loads before
   * - ``y_valid``
     - ``u_fir_sum.valid_q[9]``
     - 4
   * - ``y_turn_start``
     - ``u_fir_sum.turn_q[9]``
     - 3
   * - ``write_word_q[8]``
     - ``u_turn_corr.write_word_q[8]``
     - 3
   * - write decode of ``FLAGS``
     - ``_01203_``
     - 6
   * - command data bit 12
     - ``u_reg_core.command_wdata_q[12]``
     - 3
   * - read decode of ``FLAGS`` in the decode state
     - ``_01138_``
     - 3
   * - data leg of ``rdata_q[12]``
     - ``_00954_``
     - 1, moved to the mux

The event's group ``spare_7_3`` lies 10.4 um from the midpoint of its terms, and the flag's group ``spare_6_3`` 120.9 um from the midpoint of its decodes and the data leg. The eight cells and their functions are listed in the plan (Release 1.4).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - spares in use
     - 8 in 2 groups: ``spare_7_3_nand0``, ``nor0``, ``buf0``; ``spare_6_3_flop0``, ``nand0``, ``aoi0``, ``inv0``, ``mux0``
   * - nets edited and rerouted
     - 21 and 21: the 7 tapped nets, 8 new nets with the flag's output, and the 6 tie nets of the two groups; no other net rerouted, only the flop's old output name removed
   * - wire of the touched nets
     - 1,360.9 um before, 2,249.4 um after; 888.5 um added to the design's 1.922 m
   * - wire by layer
     - Metal2 350.0 um, Metal3 1,397.7 um, Metal4 494.9 um, none above
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - supply nets, router and antenna violations
     - unchanged, 0, 0; no bridge needed
   * - new paths, setup, slow / fast
     - +2.042 / +5.154 ns (``state_q`` through the read mux to ``rdata_q[12]``); into the flag +3.23 ns slow
   * - new paths, hold, slow / fast
     - +0.512 / +0.179 ns (the flag's scan path); +0.25 ns slow into the flag, +0.37 ns slow into ``rdata_q[12]``
   * - slack of the whole design
     - the slack table of the final stage, unchanged

No hold repair was needed, so no spare buffer or longer wire was used for it.

Checks on the change
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sign-off ``--only frozen,equiv,rtl,structure,crossings`` on ``blff-eco``, first layout
     - all PASS: frozen 6 of 6 (base layers, placement, pins, pin order, outline, clock tree), equiv 6 of 6, rtl 7 of 7 (395 of 17,248 points by random runs, as at release 1.3)
   * - sign-off ``--only logic,timing,layout,size,project`` on the final layout
     - lock, size, structure, crossings, equiv, frozen, placement, grid, antenna, electrical, parasitics, slack (36 of 36), corners, exceptions, constrained, clocks, sdc: PASS; stopped during routing, which the record run repeats
   * - ``make check-spares`` with the list of spares in use
     - SPARES PASS: 57 groups, 8 cells in use in 2 groups, 733 free, worst array distance 191.0 um
   * - ``make check-spares-faults``
     - SPARES FAULTS PASS, 9 cases
   * - ``make check-masks``
     - MASK LAYERS PASS in 10.5 s: Metal2 to Metal5 and Via1 to Via4 differ, no base layer
   * - ``make check-masks-fault``
     - the check fails on release 1.3 with one inverter moved by 3.84 um (Activ, GatPoly, Cont, pSD, NWell)
   * - own checks on the changed layout
     - OWN CHECKS PASS: clock trees, Gray buses, outline, four-state reset on the patched RTL and the changed netlist, scan shift over 8 chains of 660 to 679 flops, spares
   * - ``make views VIEW_RESULTS=build/eco``
     - VIEWS PASS, SPEF PASS, models PASS; LEF PASS and PIN ORDER PASS against release 1.3; 0 of 1,690 arcs moved by more than 1 ps at either corner

The own clock tree check read ``core_clk`` at 0.226 and 1.895 ns (skew and insertion, slow) and 0.100 and 0.820 ns (fast) from the partial run's sign-off parasitics, against release 1.3's 0.232 and 1.844 ns and 0.098 and 0.851 ns. Release 1.3's figures come from the check's own extraction at nominal RC, which it takes when no sign-off parasitics newer than the layout are found. With its own extraction on the changed layout too, the check gives exactly release 1.3's figures for every clock, so the trees are unchanged and the difference lies only in the parasitics read.
