Decap fill and rule M1.b
========================

Releases 1.0 to 1.2 filled the free sites with plain fill only, because the settings held that decap cells break rule M1.b beside some cells. No run record showed it. This run looked for the conflict on release 1.2's layout (DEF MD5 c7980401) and in every abutment of a decap with a kit cell, and chose the decap fill of release 1.3. The scripts are in ``checks/decap``, and the figures below come from them, from the flow's logs and from the kit's KLayout deck, run with six parts of one thread each.

Rule and cells
--------------

M1.b is the minimum Metal1 space or notch, 0.18 um (SG13G2 Layout Rules, section 5.16). The kit's deck checks it in its metal1 table on the merged drawn Metal1, so a notch between two shapes joined through a rail counts too. Both decap cells keep their Metal1 inside their edges apart from the rails, and the smallest inset of any kit cell is 0.105 um, on the west side of ``sg13g2_and2_1`` and ``sg13g2_and2_2``.

.. list-table::
   :header-rows: 1

   * - cell
     - width (um)
     - Metal1 inset, west (um)
     - Metal1 inset, east (um)
   * - ``sg13g2_decap_4``
     - 1.92
     - 0.130
     - 0.130
   * - ``sg13g2_decap_8``
     - 3.36
     - 0.175
     - 0.155

A decap can therefore break M1.b only beside a cell whose Metal1 comes within 0.05 um of the shared edge, or beside the router's own Metal1.

Reproduction
------------

Release 1.2's routed database was filled with ``sg13g2_decap_8``, ``sg13g2_decap_4``, ``sg13g2_fill_2`` and ``sg13g2_fill_1`` after detailed routing (``checks/decap/fill_routed.tcl``), streamed as the flow streams it and checked with the deck's metal1 table (``checks/decap/stream_drc.sh``). The same fill was also placed after global routing and before detailed routing (``checks/decap/route_decap_first.tcl``).

.. list-table::
   :header-rows: 1

   * - layout
     - decap cells
     - M1.b markers
     - other Metal1 markers
   * - decaps after detailed routing
     - 82,905
     - 0
     - 0
   * - decaps before detailed routing
     - 82,906
     - 0
     - 0
   * - two cells, ``sg13g2_decap_4`` overlapping ``sg13g2_and2_1`` by 0.06 um (``bad_pair.py``)
     - 1
     - 2
     - 0
   * - the same pair abutted
     - 1
     - 0
     - 0

The conflict was not reproduced. The last two rows show that the deck and the stream flag M1.b at a space of 0.175 um and pass the same pair at 0.235 um. ``closest_metal1.py`` measured the closest Metal1 across every one of the 165,810 decap edges of the filled layout. The closest is 0.235 um, in 32 places where the VSS finger of a ``sg13g2_decap_4`` stands beside the west Metal1 of an ``sg13g2_and2_1`` or ``sg13g2_and2_2``, 0.055 um above the rule. One of them, at (1681.43, 785.65) um, is drawn in ``doc/images/m1b_closest_case.png`` by ``m1b_picture.py``.

.. image:: ../doc/images/m1b_closest_case.png

Cause
-----

Two mechanisms could bring decap Metal1 too close to other Metal1, and both were tested.

1. Cell against cell at the abutment. ``abutment.py`` placed each decap beside each of the 84 kit cells, on both sides and in all four mirror combinations (1,344 pairs), and ran the space check at 0.18 um. No pair fell under the rule. On a copy of the cell views with ``sg13g2_decap_4`` cut to 1.86 um, the same script reported 6 pairs at 0.175 um.
2. Decap against the router's Metal1, which only a fill after routing could meet. The router draws no Metal1 wires here and keeps its Via1 pads inside the pins (``-via_in_pin_bottom_layer Metal1``). Of the 117,323 pads none lies outside a cell, and none within 0.05 um of a cell edge.

Rule M1.b is therefore not broken by decap cells with this library and router, and the comment in the settings had no basis in this flow. It is taken out.

Fix
---

``flow/decap.tcl`` replaces the plain fill of the finish stage. It reads the Metal1 of every master in the design and of both decaps from the database, finds each cell side where an abutted decap in either orientation would leave less than 0.18 um, and puts a one-site ``sg13g2_fill_1`` on each such side that is still free. All other free sites take ``sg13g2_decap_8`` and ``sg13g2_decap_4`` ahead of ``sg13g2_fill_2`` and ``sg13g2_fill_1``. The filler takes the widest master first whatever the order of its list, so the fill of four and eight sites is left out; with it only 6,780 decaps were placed. The router then checks the filled layout (``detailed_route -check_only``, 1.5 s) and the stage stops on any Metal1 violation.

The guard was seen to work on two bad inputs. With the space raised to 0.25 um it found the west sides of ``sg13g2_and2_1`` and ``sg13g2_and2_2``, placed 283 guards and left no decap beside any of those sides. With three decaps moved 0.06 um onto an ``sg13g2_and2_1`` after the fill, the router's check found 3 Metal1 spacing violations and stopped the stage.

Decaps placed before detailed routing were clean too, but they were not chosen. They made the router about 40% slower (8.70 s against 6.25 s of wall time) and took sites from its antenna repair, which placed one diode fewer, for no gain.

.. list-table::
   :header-rows: 1

   * - release 1.2, route stage
     - plain fill
     - decaps before detailed routing
   * - router violations, first pass / last
     - 199 / 0
     - 199 / 0
   * - wire length (um)
     - 1,884,630
     - 1,884,648
   * - antenna cells
     - 13
     - 12
   * - ``core_clk`` setup slack, slow (ns)
     - 0.785
     - 0.784

Capacitance
-----------

``flow/decap_report.tcl`` counts the decaps and estimates their capacitance from each cell's gate area in the kit's cell netlist (W x L over its devices) times the thin-oxide capacitance per area. That is 15.41 fF/um2 for NMOS and 17.52 fF/um2 for PMOS, from the oxide thickness (2.2404 and 1.9704 nm) and permittivity (3.9) of the kit's low-voltage PSP models. The physical oxide of the SG13G2 Process Specification (2.45 and 2.65 nm) would give 14.1 and 13.0 fF/um2. A small-signal simulation of the cell netlists at 1 MHz, 1.2 V and 27 C with the typical models (``decap_cap.spice``) gives about three quarters of the estimate.

.. list-table::
   :header-rows: 1

   * - cell
     - gate area (um2)
     - cell area (um2)
     - estimate (fF)
     - simulated (fF)
   * - ``sg13g2_decap_4``
     - 1.42
     - 7.258
     - 23.99
     - 17.92
   * - ``sg13g2_decap_8``
     - 2.84
     - 12.701
     - 47.98
     - 35.46

On release 1.2's layout the fill placed 82,905 decaps in 1,021,416 um2, 96.2% of the 1,061,945 um2 of free sites, for about 3.84 nF by the estimate and 2.84 nF by the simulation. The aim is five times the 203 pF switched per core cycle, 1,015 pF, so no second or third attempt was needed. The rest of the free sites are gaps of one to three sites. The decaps' leakage is 0.79 nW each in the typical Liberty, about 61 uW for the whole fill. The figures of release 1.3 itself are in run 31.

Whole deck and sign-off
-----------------------

The kit's whole deck without its extra rules gave 5,182 markers on release 1.2 with plain fill and 5,174 with the decap fill, none of them new. The decaps raise Metal1 density from 24.0% to 38.8% and Activ density from 31.4% to 37.2%, which clears the markers of M1.j, M1Fil.h and AFil.g. Both layouts keep 5,120 markers on the SRAMs' off-grid Metal1 pin shapes and the density markers of Metal2 to TopMetal2, since the flow draws no metal fill; sign-off's drc check reports none of these. Sign-off's drc check with the kit's extra rules (3,020 s) and its lvs check (722 s) passed on release 1.2 filled by ``flow/decap.tcl``, in a run limited to those two checks.

Not run
-------

The other sign-off checks were not run on release 1.2 with decaps, nor the antenna deck on these trial layouts. The flows behind the notes that report M1.b from decap cells were not available, so their case could not be rebuilt.
