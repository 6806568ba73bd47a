source flow/settings.tcl
set clock_tree_built 1
load_stage cts $CORNERS $MODES

set reports $RESULTS_DIR/route_global
file mkdir $reports

foreach {layer adjustment} $GRT_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $GRT_CONGESTION_ITERATIONS \
    -congestion_report_file $reports/$DESIGN_NAME.congestion.rpt -verbose

# repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN -max_buffer_percent $MAX_REPAIR_BUFFER_PERCENT
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN -max_buffer_percent $MAX_HOLD_BUFFER_PERCENT
detailed_placement -max_displacement $DETAIL_PLACEMENT_DISPLACEMENT
tee -variable route_log {global_route -end_incremental -congestion_report_file $reports/$DESIGN_NAME.congestion.rpt}

# antennas
repair_antennas $DIODE_CELL -ratio_margin $ANTENNA_RATIO_MARGIN
check_placement -verbose
global_connect
check_antennas -report_file $reports/$DESIGN_NAME.antenna.txt

estimate_parasitics -global_routing
report_stage route_global
save_stage route_global

# Detailed routing starts only from a global route without overflow and with setup nearly met.
set overflow 0
regexp {exceed the adjusted capacity by (\d+) tracks} $route_log -> overflow
set worst [get_property [lindex [find_timing_paths -path_delay max -scenes [lindex $CORNERS 0] -sort_by_slack] 0] slack]
set channel [open $reports/$DESIGN_NAME.figures w]
puts $channel "overflow_tracks $overflow"
puts $channel "setup_wns_ns [format %.3f $worst]"
close $channel
if {$overflow > 0 || $worst < -$ROUTE_START_SETUP_MISS} {
    error "global route leaves $overflow tracks of overflow and a setup slack of $worst ns"
}
