# inputs and results
set NETLIST build/compact/synth/blff.v
set RESULTS_DIR build/compact

# floorplan
# Release 2.0 fixes its own outline, a die of at most 1,759,000 um2 with a nearly square core, in
# place of the 46% starting utilization of releases 1.0 to 1.4.
set CORE_UTILIZATION {}
set CORE_SIZE {1290.24 1273.86}
set DIE_AREA_LIMIT 1759000
# Memories 1 to 4 stand in a column flush with the east edge, from north to south 1, 2, the delay
# memory, 3 and 4. The bands of standard cells between them are given in um from memory edge to
# memory edge, and the band above memory 4 takes what is left.
set EAST_BANDS {180.0 140.0 180.0}
set MIN_EAST_BAND 140.0
set MIN_CORRIDOR_WIDTH 60

# placement
# The standard-cell region holds about 56% of cells after the floorplan, against 36% in release
# 1.3, so the target density is raised with it.
set PLACE_DENSITY 0.70

# spare cells
# Eight columns keep every grid point out of the corridor, which holds no cells. With seven, the
# fourth column's groups were legalized up to 56 um away, and a site was 204.6 um from any group.
set SPARE_GRID {8 6}

# global route
# The wires out of the bands of the east column turn into the corridor at the memories' corners on
# Metal3, which left one to three tracks short there at 0.5 and 0.4.
set GRT_LAYER_ADJUSTMENTS {Metal2 0.4 Metal3 0.35 Metal4 0.15 Metal5 0.15}

# supply feed points
set FEED_FILE signoff/blff_compact.power.toml
