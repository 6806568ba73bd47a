# Release 2.1, the 150 MHz speed grade, on release 2.0's outline, memory places, pins, grid and
# spare rule. Read after release 1.3's and release 2.0's settings.

# inputs and results
set NETLIST build/fast/synth/blff.v
set RESULTS_DIR build/fast
set SDC_FILE constraints/fast/blff_func.sdc
# Shift mode runs every clock at 40 ns at both grades, so its constraints are release 2.0's.
set MODES {func constraints/fast/blff_func.sdc shift constraints/blff_shift.sdc}

# memory read regions
# A read takes 5.26 to 5.55 ns from a tap memory's clock to A_DOUT at the slow corner, and its
# output register, a scan flop, needs about 0.32 ns of setup, which leaves 0.28 to 0.58 ns of the
# 6.65 ns period for wire and clock arrival. Each memory's output register, its read enable and its
# read clock gate (the cells of the memory's own unit) are held in a strip along the memory's pin
# edge, outside its halo, so that a read is one short hop from pin to flop. The placer keeps every
# other cell out of a region, so a strip is only as many rows deep as its cells need at this
# density. Strips 24 um deep took 90,000 um2 from the bands, pushed the correction unit's registers
# south of memory 3 and left 23 tracks of overflow beside it and at the north corridor's mouth.
set READ_REGION_DENSITY 0.5
set READ_REGION_MARGIN 4.0
# With the strips reaching the corridor, the corridor's lowest row of global-route cells between
# memories 0 and 1 was one to three tracks short, since the cells that stood beside its mouth moved
# into it. Each strip's end that faces a corridor or band stands back by this much: at 20 um that
# row was two tracks short once the bits stood at their pins, and at 30 um the end bits were 57 um
# from their pins.
set READ_REGION_END_SETBACK 24.0

# spare cells
# Release 2.0's grid and strips, and a group of the array's mix in each end of the corridor inside
# the memory rows (review row F2), where sites were up to 307 um from a group. The spare check reads
# a strip's name as letters and digits alone. The groups' places come from the layout:
# flow/fast/spares.tcl sets each beside the placed cell nearest the middle of its corridor end,
# which takes the place of the placeholder here.
lappend SPARE_STRIPS northcorridor array @corridor_north southcorridor array @corridor_south

# global route
# About 250 nets leave the corridor between memories 0 and 1 southward, 35 more than at release 2.0
# (the register port's read data, the read data of memory 0 to its interpolator slice, and more
# buffers), through the one row of global-route cells at the memories' lower edge, where a supply
# strap's via stacks and the memory's edge take tracks. With Metal2 at 0.4 that row was one to
# three tracks short, at 0.3 up to five after repair; at 0.2 repair leaves one track, which the
# further update of flow/fast/route_global.tcl clears. Detailed routing takes seconds here, so
# Metal2's reserve for routing speed is not needed.
set GRT_LAYER_ADJUSTMENTS {Metal2 0.2 Metal3 0.35 Metal4 0.15 Metal5 0.15}
# Five percent of the core clock period, the placed miss that the plan allows before routing.
set ROUTE_START_SETUP_MISS 0.3325

# supply feed points
# Release 2.1 keeps release 2.0's grid and sign-off reads release 2.0's feed points, so the points of
# this layout are written to the build folder and compared with them.
set FEED_FILE build/fast/final/feed_points.toml
