# Release 1.3's global route and repair, and where the incremental update after repair leaves
# overflow, one more incremental update with the first route's congestion rounds; saved again as
# this flow's global route stage with its figures, under release 1.3's rule that detailed routing
# starts only without overflow and with setup nearly met. The update after repair runs three
# rounds, which at 6.65 ns left one to three tracks at memory corners and at the north corridor's
# mouth, where the first route had none or one.
if {![catch {source_released flow/route_global.tcl} message]} {
    return
}
if {![regexp {global route leaves (\d+) tracks of overflow} $message -> overflow] || $overflow == 0} {
    error $message
}
set repair_overflow $overflow
puts "route_global: $overflow tracks of overflow after repair, one more incremental update"
global_route -start_incremental
tee -variable route_log [list global_route -end_incremental -congestion_iterations $GRT_CONGESTION_ITERATIONS \
    -congestion_report_file $reports/$DESIGN_NAME.congestion_update.rpt]
set overflow 0
regexp {exceed the adjusted capacity by (\d+) tracks} $route_log -> overflow
estimate_parasitics -global_routing
report_stage route_global
save_stage route_global
set worst [get_property [lindex [find_timing_paths -path_delay max -scenes [lindex $CORNERS 0] -sort_by_slack] 0] slack]
set channel [open $reports/$DESIGN_NAME.figures w]
puts $channel "overflow_tracks $overflow"
puts $channel "setup_wns_ns [format %.3f $worst]"
puts $channel "overflow_after_repair_tracks $repair_overflow"
close $channel
if {$overflow > 0 || $worst < -$ROUTE_START_SETUP_MISS} {
    error "global route leaves $overflow tracks of overflow and a setup slack of $worst ns"
}
