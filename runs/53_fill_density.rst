Fill and density of release 3.0's layout
========================================

The kit's density rules were first run on release 3.0's unfilled GDS (``blff-taps32-density`` with ``-D gds=build/taps32/final/blff.gds``, ``--only lock,drc``, 1,375 s). Every rule of the main and extra decks passed but these:

.. code-block:: text

   fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
   fail rule/M2Fil.h: 12 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
   (the same pair for Metal3, Metal4 and Metal5)
   fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.'
   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: ...]

The density step's own figures (Metal2 14.805%, Metal3 17.056%, Metal4 17.154%, Metal5 13.947%) equal those of ``flow/fill/density.py`` to the printed digits. The open-item rule of ``make release`` failed on this report, as it must.

Kit's fill alone
----------------

The kit's three steps ran side by side on the scratch copy with the temporary ring 5 um inside the die: the TopMetal step in 5 s, the metal step in 2 min 18 s and the Activ and GatPoly step in 11 min 20 s at 16.5 GB. The merge took 4,892 Activ and GatPoly shapes, 168,896 metal shapes and 12,420 TopMetal1 shapes. Activ, GatPoly, Metal1 and TopMetal1 then met their rules, and Metal2 to Metal5 did not: 21.6 to 24.7% over the die and 14.0 to 18.4% in the emptiest window.

The cause is the step's fixed raster. In a 200 x 200 um region of standard cells at (1,300, 400) um, Metal2 held 7.4% of wire and 5.6% of fill, while 56.5% of the area had room for a 1 um square at 0.42 um from every wire. The step places its 1 um squares on a 2.5 um raster anchored at the origin, so between wires spread over most tracks few positions fit. The memories' own layouts carry 37 to 48% of Metal2 to Metal4 and are not filled, since their LEF view obstructs those layers.

Own fill
--------

A second step fills the remaining room on Metal2 to Metal5 with pieces that keep the kit's fill rules. Its first form cut the room into 5 um tiles and drew each tile's part as one polygon. The density rules then passed, and the fill's own rules did not, since two parts of a tile that grew back after the opening met in a step:

.. code-block:: text

   fail rule/M2Fil.a1: 1417 of 'Min. Metal2:filler width = 1.00'
   fail rule/M2Fil.b: 1111 of 'Min. Metal2:filler space = 0.42'
   fail rule/M3Fil.a1: 774 ...   M3Fil.b: 287 ...   M4Fil.a1: 802 ...   M4Fil.b: 443 ...   M5Fil.a1: 466 ...   M5Fil.b: 168 ...

Two other forms were tried. Rectangles cut along the routing direction, with every side that met another drawn 0.21 um inside, still left corners closer than 0.42 um and gave Metal2 only 13.2%. Squares of 4, 2 and 1 um placed one by one where they fit added only 5 to 9%. The step now keeps the tile pieces and then leaves out every piece that a width check at 1 um or a space check at 0.42 um, of the step's own on its pieces and the kit's fill together, still marks. That took out about 4% of the pieces, and the density run found no fill width or space marker on the result (run 56). The space to wires was then set per layer for density and timing:

.. list-table::
   :header-rows: 1

   * - space to wires, Metal2 / 3 / 4 / 5 (um)
     - own fill added, % of the die
     - result
   * - 0.42 / 0.6 / 0.8 / 1.0
     - 17.6 / 19.1 / 20.3 / 22.9
     - 39.2 / 41.1 / 45.0 / 45.5% over the die, more coupling than needed
   * - 0.6 / 1.0 / 1.2 / 1.4
     - 13.3 / 12.9 / 15.1 / 17.9
     - Metal2 at 34.9%, under 35%
   * - 0.5 / 0.8 / 1.2 / 1.4
     - 16.1 / 15.6 / 15.1 / 17.9
     - taken: 37.7 / 37.7 / 39.8 / 40.5% over the die, at least 29.3% in every window

The plan's section Release 3.1 gives every layer's density before fill, with the kit's fill and with both. The fill stage is ``make taps32-fill``, and the release run repeats it from the routed database (run 56).
