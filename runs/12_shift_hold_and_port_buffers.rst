Shift-mode hold and port buffers
================================

The first routed design met setup and hold at both corners in functional mode, and the quick sign-off run (slack and electrical, 126 s) failed in two places:

.. code-block:: text

   fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], ...
   fail hold/shift/slow_1p08V_125C: -1.2449 ns (at least 0), u_lane_rx2.write_gray_q[2]$_DFF_PP0_/Q
        to u_lane_deskew.g_lane[2].u_write_sync.stage1_q[2]$_DFF_PP0_/D; 92 of 11097 endpoints miss
   fail output_hold/shift/slow_1p08V_125C: -0.34885 ns (at least 0), u_lane_rx3.entry_q[3][3]$_DFFE_PP_/Q to scan_out[0]

The flow repaired the functional mode only. In shift mode every clock input takes ``test_clk``, so the lane trees (about 0.8 ns of insertion delay) and the core tree (about 1.7 ns) clock paths between them in step, and each path from a lane into the core missed hold by the difference. Shift mode is now loaded as a second mode from the clock tree stage on, with a scene at each corner, and hold is repaired in all four scenes. The scenes of a mode are made before its constraints are read, because its port budgets count from the mean clock arrival in them. Without that the flow saw every shift input 2.5 ns early and would have padded the functional inputs.

The scan inputs had buffers from the placement stage, but setup repair took them out again, because the inputs are constant in functional mode. These buffers are now held with ``set_dont_touch``.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - sign-off setup slack (ns)
     - 1.052
     - 0.888
   * - sign-off hold slack (ns)
     - -1.245 (shift, slow)
     - 0.078
   * - shift hold endpoints missing at the slow corner
     - 92
     - 0
   * - scan inputs without a buffer
     - 7
     - 0
   * - flow hold slack, fast corner, core_clk (ns)
     - 0.074
     - 0.081
   * - latest Gray pointer arrival, slow corner (ns)
     -
     - 2.39

The repair of shift hold puts delay into the paths from the lanes to the pointer synchronizers. Their latest arrival stays at 2.39 ns against the bound of 6.0 ns, with a spread of at most 0.06 ns between the bits of a pointer, by the flow's own timing. The quick run after the change passed both checks (146 s), and the flow's figures lay within 30 ps of sign-off's.

Not checked here: every check other than slack and electrical.
