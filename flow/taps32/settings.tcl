# Release 3.0, the 32-tap derivative, in release 1.4's die with release 1.4's rows, pins, grid and
# feed points. Read after release 1.3's settings.

# inputs and results
set NETLIST build/taps32/synth/blff.v
set RESULTS_DIR build/taps32

# floorplan
# Release 1.4's core stays, in place of the 46% starting utilization. The nine memories take 27.9%
# of it, and the start is reported.
set CORE_UTILIZATION {}
set MIDDLE_MEMORY_ARRANGEMENT pair
set MIDDLE_MEMORY_X 320.16
set MIDDLE_BAND 200.0
set LANE_STRIP_WIDTH 100.0

# floorplan
# The drive and DAC pin column, 322 to 1,063 um up the east edge, passes the delay memory, and
# every wire between its ends passes the memory beside it. Flush with the core's edge the memory
# left the 20 um to the die's edge for them, which global routing overflowed. Set back by its halo,
# it leaves 30 um and no row.
set DELAY_MEMORY_EDGE_SETBACK $MACRO_PLACE_HALO

# global placement
# The registers of the east edge's ports, each set in front of its pin. The pins of dac0_out face
# the delay memory, so their registers are left where the placer puts them. Set in front of their
# pins, they were pushed out to the ends of the gap beside the memory, which overflowed there.
set EAST_PIN_REGISTERS {dac1_out drive1_in drive0_in}

# global route
# Release 2.1's adjustments. The drive and DAC pin column passes the delay memory in the 20 um gap
# to the die's edge, where Metal2 at 0.4 overflowed while Metal4 had room.
set GRT_LAYER_ADJUSTMENTS {Metal2 0.2 Metal3 0.35 Metal4 0.15 Metal5 0.15}

# placement
# the farthest a clock gate may stand from the buffer of its scan enable leaf
set SCAN_ENABLE_GATE_REACH 150.0

# A port whose net reaches a cell farther than this from its pin gets a buffer at the pin. The
# register port's pins stand over the north row, about 160 um from the nearest rows.
set PORT_WIRE_LIMIT 400.0

# spare cells
# Release 1.3's grid and strips, and a group of the array's mix in each end of the corridor inside
# the memory rows, so that every row of the core has a group within 200 um (release 2.1's rule). The
# groups' places come from the layout: flow/taps32/spares.tcl sets each beside the placed cell
# nearest the middle of its corridor end.
lappend SPARE_STRIPS northcorridor array @corridor_north southcorridor array @corridor_south

# supply feed points
# The grid is release 1.4's, and sign-off reads release 1.4's points, which the layout's must equal.
set FEED_FILE build/taps32/final/feed_points.toml

# clock tree and global route
# The fill adds coupling that took 22 ps of the filter groups' hold at a margin of 0.1 ns, over
# the fifth of their slack that the fill-timing rule allows, so repair keeps 0.13 ns.
set HOLD_SLACK_MARGIN 0.13
