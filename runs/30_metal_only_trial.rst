Trial change in metal alone
===========================

A copy of release 1.3's routed final database (DEF MD5 5e0d7061) was changed in metal alone to show that the spare groups serve a later change. The change is not released, and nothing in the release's layout changed. ``make metal-trial`` builds it into ``build/metal_trial`` and ``make metal-trial-signoff`` runs the sign-off checks below, each into a folder of its own.

The change
----------

One flop, one NOR and one inverter of array group ``spare_6_3`` form a sticky status bit, D = event OR Q, cleared by the core reset. Nothing reads the bit. The event is ``u_fir_sum.saturated_q[0]``, high for one cycle in each finished slice that saturates. The stage finds it by query, as the register of that name pattern nearest the spare flop (64.7 um) whose clock comes from the ``core_clk`` mux, so the bit and its event share the ungated tree.

.. list-table::
   :header-rows: 1

   * - instance
     - role
     - inputs before
     - inputs after
   * - ``spare_6_3_nor0``
     - NOR of event and bit
     - A and B on the group's ``tielo``
     - A on the event, B on the flop's output
   * - ``spare_6_3_inv0``
     - inverter
     - A on the group's ``tiehi``
     - A on the NOR's output
   * - ``spare_6_3_flop0``
     - the bit
     - D on the group's ``tielo``
     - D on the inverter's output

The flop keeps its clock, reset and place in the scan chain. The stage finds the spares by name and master and takes only cells that are still free (every gate input on a tie of the group, output open; the flop's data input on a tie). It opens an incremental global route, connects the pins, removes the wires of the six touched nets, closes the global route, and runs the detailed router with the route stage's options and its antenna cure held to bridges on other layers, since a diode would be a new cell. It then compares the start and result DEF cell by cell and net by net, and stops on any added, removed or moved cell, any other net rerouted, a supply net changed, or any antenna or router violation.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - nets edited and rerouted
     - 6 and 6, no other net rerouted or removed
   * - wire of the edited nets
     - 147.6 um before, 237.5 um after (89.9 um added)
   * - layers of the new wires
     - Via1, Metal2, Via2 and Metal3
   * - cells added, removed or moved
     - 0, 0 and 0; no diode, buffer, fill or decap added or moved
   * - antenna and router violations
     - 0 and 0, no bridge needed
   * - new paths, setup, slow / fast
     - +6.255 / +6.875 ns
   * - new paths, hold, slow / fast
     - +0.492 / +0.171 ns (out of the flop along its chain); +0.67 / +0.245 ns into D
   * - stage time
     - about 20 s, and 11 s for the GDS

The slack table of the whole design equals the final stage's.

Sign-off
--------

Each check ran alone, with ``--out build/signoff/trial_CHECK``, on the trial of the release 1.3 layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - frozen (base layers, placement, pins, pin order, outline)
     - PASS 5 of 5: cells added, removed, resized and moved 0, nets rerouted 6
     - 80 s
   * - routing
     - PASS 6 of 6: 0 router violations, 0 opens, 0 shorts
     - 1,974 s
   * - antenna
     - PASS 1 of 1
     - 54 s
   * - drc
     - PASS 3 of 3, 0 violations
     - 2,653 s
   * - lvs
     - PASS 11 of 11: 131,196 instances, 0 opens, 0 shorts
     - 583 s
   * - slack
     - PASS 36 of 36: setup +0.811 ns, hold +0.083 ns
     - 121 s

The routing check's first pass reported 56 markers on its tile lines across the die, none near the change, which a second pass on shifted tiles cleared. The same checks but slack also passed on a trial of the layout before the decap fill. Every run ends SIGNOFF PARTIAL, since ``--only`` leaves the other checks out, so the trial is not signed off.

The stage's comparison was seen to fail on two bad copies of the script: one that moved ``spare_6_3_nand1`` by a site and added a fill cell stopped with ``cells_added 1`` and ``cells_moved 1``, and one that removed the wires of an untouched net stopped with ``nets_rerouted_unedited 1``. ``make check-spares`` fails on the trial layout in items 4 and 5, as it must, since it expects every spare to be free.

Not run
-------

equiv and rtl, since the netlist changed on purpose and no RTL holds the bit; bench, coverage, mutants, gatesim, power and ir; structure, crossings, placement, macros, grid, corners, parasitics, clocks, electrical, sdc, constrained, exceptions and goals; the scan shift simulation of the changed netlist.

For the next job
----------------

A released change in metal alone needs:

- a frozen start that is the DEF of the base masks, named by its checksum, not a live build folder, with the metal layers that the change must keep added to the frozen layers;
- the RTL change written and synthesized with register names and polarity kept, so that equiv runs against that netlist and rtl against the new RTL, with the spare flop matched to its RTL register;
- spare cells and free tie inputs enough to make the bit readable at the register port;
- new test patterns for the used flop and the scan shift simulation on the changed netlist;
- the new paths timed at both corners in both modes, and any event from behind a clock gate checked against the gate's window;
- a list of the spares in use for ``make check-spares``;
- the router's antenna cure held to bridges, as in this stage.
