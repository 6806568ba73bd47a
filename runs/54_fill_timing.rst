Timing with the fill
====================

Sign-off's extraction reads the database, which holds no fill. The metal fill of the delivered GDS was inserted into a copy of release 3.0's routed database as fill shapes, 586,280 boxes, and the flow's extraction was run on it (``make taps32-fill-timing``). First a probe box of 20 x 1 um was set beside the 448 um Metal3 wire of ``u_tap_interp.g_memory[5].u_tap_mem.rdata_q[13]``:

.. code-block:: text

   insert_fill: probe u_tap_interp.g_memory[5].u_tap_mem.rdata_q[13], 68.0946 fF bare, 68.3892 fF with fill beside it, 68.0946 fF with it 3 um away

So the extraction reads fill shapes, and the loss did not need to be bounded by hand. The same box drawn as a wire of a supply net gave 68.8895 fF, so the extraction couples fill less than a grounded wire.

Worst slack by class, setup at the slow corner and hold at the fast one, functional mode, the flow's extraction (ns):

.. code-block:: text

   class                                    setup  filled    loss  fifth     hold  filled    loss  fifth
   memory read into its output register     0.725   0.688   0.037  0.145    1.713   1.711   0.002  0.343
   into memory inputs                       1.267   1.064   0.203  0.253    0.078   0.095  -0.017  0.016
   filter groups                            0.627   0.604   0.023  0.125    0.082   0.102  -0.020  0.016
   filter sum                               0.589   0.535   0.054  0.118    0.105   0.099   0.006  0.021
   interpolator, beyond the memories        1.623   1.546   0.077  0.325    0.105   0.113  -0.008  0.021
   interpolator control                     0.995   0.927   0.068  0.199    0.088   0.108  -0.020  0.018
   correction unit                          1.597   1.520   0.077  0.319    0.098   0.098   0.000  0.020
   lane receivers and deskew                0.652   0.609   0.043  0.130    0.113   0.116  -0.003  0.023
   register core and port                   1.410   1.219   0.191  0.282    0.115   0.111   0.004  0.023
   monitor stages                           2.277   2.246   0.031  0.455    0.158   0.146   0.012  0.032
   ports tm                                 1.377   1.284   0.093  0.275    0.251   0.256  -0.005  0.050
   (the other port classes lose at most 0.119 ns of setup and 0.013 ns of hold)
   FILL TIMING PASS: 18 classes, each loss within a fifth of its slack and every slack at least 0

The fill was set by this rule. With the kit's fill alone the largest loss was 0.110 ns, on the paths into the memories' inputs. An earlier own fill with spaces of 0.42, 0.6, 0.8 and 1.0 um to wires took 0.250 of those paths' 0.253 ns, so the spaces on Metal3 to Metal5 were widened to 0.8, 1.2 and 1.4 um and Metal2's to 0.5 um, which leaves 0.203 ns. On the worst of them, from ``u_turn_corr.word_q[1]`` to the delay memory's ``A_ADDR[5]``, three single-drive gates (``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_inv_1``) each drive about 90 fF of wire with slews of 1.0 to 1.2 ns, and the fill raises each by about a tenth. A space of 1.2 um to the nets into the memories' inputs alone gained 5 ps on the earlier fill, since the loss lies on the nets ahead of them, and was left out.

Sign-off's own slack stays release 3.0's, since its extraction has no fill: +0.661 ns setup and +0.070 ns hold. The fill's loss is not in the views. By the flow's extraction with fill, the least setup slack of any class is +0.535 ns (filter sum) and the least hold slack +0.095 ns (paths into the memories' inputs).
