Supply grid and clock nets at the fast corner
=============================================

Each release's supply currents were taken at the fast corner (1.32 V, -40 C) by ``signoff/blff_em.toml`` with ``--only ir`` (220 to 339 s each, ``make em-taps32``, ``em-fast``, ``em-compact``, ``em-eco``), and held to the technology LEF's DC average current density by ``checks/em/em_check.py``. The solver's mesh runs through the cells' Metal1 supply pins and the memories' Metal4 pins as well as the grid, so the shape table holds those too. Every row matched one shape, and each of the 32,875 via arrays of release 3.0 got exactly one row. A via row is one whole array, held per cut.

Worst ratio of current to limit, by layer (1.0 is the limit):

.. list-table::
   :header-rows: 1

   * - layer
     - limit
     - 3.0 / 3.1
     - 2.1
     - 2.0
     - 1.4
   * - Metal1
     - 1 mA/um
     - 0.302
     - 0.361
     - 0.407
     - 0.286
   * - Via1 to Via4
     - 0.4 mA/cut
     - 0.044
     - 0.068
     - 0.061
     - 0.043
   * - Metal4
     - 2 mA/um
     - 0.001
     - 0.001
     - 0.002
     - 0.002
   * - Metal5
     - 2 mA/um
     - 0.003
     - 0.004
     - 0.004
     - 0.003
   * - TopVia1
     - 1.4 mA/cut
     - 0.032
     - 0.048
     - 0.044
     - 0.031
   * - TopMetal1
     - 15 mA/um
     - 0.012
     - 0.019
     - 0.014
     - 0.011

Every release passes (``EM PASS``). The worst element of release 3.0 is a Metal1 finger of a decap's supply pin at (976.2, 510.5) um, 78.6 uA in 0.26 um. On the follow-pin rails themselves the worst is 0.238, 104.7 uA in 0.44 um. The worst via is the array of five cuts under a TopMetal1 feed point at (1,243.4, 1,171.8) um. At the typical corner the worst Metal1 ratio of release 3.0 was 0.286. The check failed on a generated grid with one stripe at half its width (ratio 1.200 against 0.600), and on a missing, empty or unparsed current file.

Clock nets
----------

The screen traced 1,469 clock nets (``core_clk`` 1,256, ``rx_clk0`` to ``rx_clk3`` 60, 37, 52 and 35, ``cfg_clk`` 29) and held each driver's RMS current, C V (8 f / 3 t)^0.5, to the narrowest wire and one cut of its net:

.. code-block:: text

   core_clk   worst 3.1212   33 nets over 1
   rx_clk0    worst 0.6583   rx_clk1 0.7548   rx_clk2 0.5894   rx_clk3 0.7098   cfg_clk 0.7520
   clknet_0__00433_  sg13g2_buf_16  286 fF, 32 ps, 1.25 mA rms, 0.4 mA on a 0.2 um wire or one cut: 3.12
   CLOCK SCREEN FAIL: worst ratio 3.1212 (estimate)

The screen is an estimate that stands on the DC average limit, which the LEF gives for current in one direction, and on the whole driver current in the net's narrowest wire, where most of a tree net's segments carry a share of it. The 33 ``core_clk`` nets over 1 are the root and trunk nets driven by 16-drive buffers. It is listed open, and the tree was not changed for it.
