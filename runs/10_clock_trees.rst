Clock trees from the test muxes
===============================

The first clock tree run started from the placed database of run 02, with the tree builder's defaults apart from buffers of sizes 2 to 16, clusters of at most 8 sinks within 60 um and a skew bound of 0.25 ns. The memory clock pins were taken off the clock net while the tree was built and then joined the leaf net of their own output registers.

The builder copied the test muxes to balance the trees, so that each clock reached its registers through several muxes and ``test_clk`` fanned out to all of them:

.. code-block:: text

   [INFO CTS-0908] Made 33 copies of gates in the clock network.
   ^ clkbuf_leaf_1_rx_clk3/X (sg13g2_buf_8)
   ^ clone_7_u_rx_clk_mux3_u_mux/A0 (sg13g2_mux2_2)

Each clock must keep the one test mux beside its pin, so the tree is now built with ``-no_gate_clones``. The same run showed that the latency report takes its earliest arrival from the fast corner and its latest from the slow one, which read as 0.5 ns of skew on trees of 10 ps. The stage reports now give latency and skew for each scene on its own.

.. list-table::
   :header-rows: 1

   * - figure
     - with copied muxes
     - without
   * - mux copies
     - 33
     - 0
   * - core_clk latency (ps, tree builder)
     - 1551 to 1671
     - 1673 to 1789
   * - core_clk skew (ps, tree builder)
     - 120
     - 116
   * - rx_clk skew (ps, tree builder)
     - 6 to 10
     - 7 to 21
   * - hold buffers after the tree
     - 469
     - 169
   * - slow setup WNS core_clk (ns)
     - 0.981
     - 0.920

The second run also had the port buffers of run 12 in the placed design. In it every memory hung on a leaf with two to five registers, so no leaf passed the fanout limit of 8. On the routed design of run 13 the memory clock pins are the latest sinks of ``core_clk`` at the slow corner (1.68 ns, against 1.29 ns for the earliest register with derates), inside the limit of 0.6 ns of skew and 2.7 ns of insertion delay.

The memory step was seen to fail on a bad input: with an output pin pattern that matches nothing, the stage stopped with ``no output registers found``.

Not checked here: skew by the specification's own count of sinks, which is a separate check, and the trees in shift mode.
