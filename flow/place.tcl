source flow/settings.tcl
load_stage scan_stitch

# port buffers
# The inputs held by case analysis in functional mode switch in shift mode, so they get their
# buffers one by one, because buffer_ports leaves them out.
buffer_ports -buffer_cell $PORT_BUFFER
foreach port [get_ports $CASE_INPUTS] {
    set name [string map {[ _ ] {}} [get_full_name $port]]
    insert_buffer -buffer_cell $PORT_BUFFER -net [get_nets -of_objects $port] \
        -buffer_name port_buffer_$name -net_name port_net_$name
}
# Repair takes out a buffer behind a constant input, so these are held.
set_dont_touch [get_cells port_buffer_*]
detailed_placement -max_displacement $DETAIL_PLACEMENT_DISPLACEMENT

# electrical repair
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $DETAIL_PLACEMENT_DISPLACEMENT

file mkdir $RESULTS_DIR/place

# clock gates beside their flops
# Global placement leaves a gate near its enable, since its clock nets weigh little. Each gate
# moves to the median of its registers, so that its branch of the tree stays short.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_report [open $RESULTS_DIR/place/$DESIGN_NAME.clock_gates.txt w]
puts $gate_report [format "%-60s %6s %9s %9s %9s" gate sinks moved_um width_um height_um]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $CLOCK_GATE_MASTERS} {
        continue
    }
    set gated [[$inst findITerm $CLOCK_GATE_OUTPUT_PIN] getNet]
    set xs {}
    set ys {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {![llength $xs]} {
        error "clock gate [$inst getName] drives nothing"
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set middle [expr {[llength $xs] / 2}]
    lassign [$inst getLocation] x0 y0
    set x [expr {[lindex $xs $middle] - [[$inst getMaster] getWidth] / 2}]
    set y [expr {[lindex $ys $middle] - [[$inst getMaster] getHeight] / 2}]
    $inst setLocation $x $y
    puts $gate_report [format "%-60s %6d %9.1f %9.1f %9.1f" [$inst getName] [llength $xs] \
        [expr {hypot($x - $x0, $y - $y0) / $dbu}] [expr {([lindex $xs end] - [lindex $xs 0]) / double($dbu)}] \
        [expr {([lindex $ys end] - [lindex $ys 0]) / double($dbu)}]]
}
close $gate_report
detailed_placement -max_displacement $DETAIL_PLACEMENT_DISPLACEMENT

# setup repair at the slow corner, ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN -max_buffer_percent $MAX_REPAIR_BUFFER_PERCENT
detailed_placement -max_displacement $DETAIL_PLACEMENT_DISPLACEMENT
optimize_mirroring
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
set reports $RESULTS_DIR/place
report_checks -path_delay max -group_path_count $REPORT_PATH_COUNT -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -format full_clock_expanded > $reports/$DESIGN_NAME.paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$DESIGN_NAME.electrical.txt
report_design_area > $reports/$DESIGN_NAME.area.txt

# worst and total negative slack of each path group, one line each
set channel [open $reports/$DESIGN_NAME.slack.txt w]
puts $channel [format "%-16s %10s %12s %8s" group wns_ns tns_ns failing]
foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
        continue
    }
    set worst [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1 -sort_by_slack]
    if {![llength $worst]} {
        continue
    }
    set failing [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $failing {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    set line [format "%-16s %10.3f %12.3f %8d" [string map {" " _} $group] \
        [get_property [lindex $worst 0] slack] $tns [llength $failing]]
    puts $channel $line
    puts "place $line"
}
close $channel

save_stage place
write_def $reports/$DESIGN_NAME.def
