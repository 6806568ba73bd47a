# Worst setup slack at the slow corner and worst hold slack at the fast corner in functional mode,
# by class of path, on a stage's database (PATH_CLASS_STAGE, default final) with the flow's own
# extraction of routed wires or the placement estimate before routing. Written to
# RESULTS_DIR/PATH_CLASS_STAGE/blff.path_classes.txt. With PATH_CLASS_FILL, the metal fill of the
# delivered GDS is inserted ahead of the extraction and the report is blff.path_classes_fill.txt.
source flow/settings.tcl
set stage [expr {[info exists ::env(PATH_CLASS_STAGE)] ? $::env(PATH_CLASS_STAGE) : "final"}]
set clock_tree_built [expr {$stage ni {place_global scan_stitch place spares}}]
load_stage $stage $CORNERS $MODES
set report $DESIGN_NAME.path_classes.txt
set fill_note ""
if {[info exists ::env(PATH_CLASS_FILL)]} {
    source flow/fill/insert_fill.tcl
    set report $DESIGN_NAME.path_classes_fill.txt
    set fill_note ", with fill"
}
if {$stage in {route final}} {
    extract_parasitics -for_timing -ext_model_file $RCX_RULES
    set wires "extracted"
} elseif {$stage eq "route_global"} {
    global_route -congestion_iterations $GRT_CONGESTION_ITERATIONS
    estimate_parasitics -global_routing
    set wires "global routes"
} else {
    estimate_parasitics -placement
    set wires "placement estimate"
}

# class name, then -from and -to objects; an empty side is open
set memories [get_cells -quiet *.u_ram]
if {[llength $memories] != 7} { error "[llength $memories] memories found, expected 7" }
proc unit_pins {pattern kind} {
    set cells [get_cells -quiet $pattern]
    if {$kind eq "data"} {
        return [get_pins -quiet -of_objects $cells -filter "direction == input"]
    }
    return [get_pins -quiet -of_objects $cells -filter "direction == output"]
}
set classes [list \
    "memory read into its output register" [list -from $memories -to [get_cells -quiet *.u_*_mem.rdata_q*]] \
    "into memory inputs" [list -to $memories] \
    "filter groups" [list -to [get_cells -quiet g_fir*]] \
    "filter sum" [list -to [get_cells -quiet u_fir_sum.*]] \
    "interpolator, beyond the memories" [list -from [get_cells -quiet *.u_*_mem.rdata_q*] -to [get_cells -quiet u_tap_interp.*]] \
    "interpolator control" [list -to [get_cells -quiet -filter "name !~ *u_tap_mem*" u_tap_interp.*]] \
    "correction unit" [list -to [get_cells -quiet -filter "name !~ *u_turn_mem*" u_turn_corr.*]] \
    "lane receivers and deskew" [list -to [get_cells -quiet {u_lane_rx* u_lane_deskew.* u_slice_sum.*}]] \
    "register core and port" [list -to [get_cells -quiet {u_reg_core.* u_reg_port.*}]] \
    "monitor stages" [list -to [get_cells -quiet u_mon_pipe.*]] \
    "ports mon_in" [list -from [get_ports mon_in*]] \
    "ports mon_out" [list -to [get_ports mon_out*]] \
    "ports drive" [list -from [get_ports drive*]] \
    "ports dac" [list -to [get_ports dac*]] \
    "ports tm" [list -from [get_ports tm_*]] \
    "ports rx_data, rx_ctrl" [list -from [get_ports {rx_data* rx_ctrl*}]] \
    "ports reg, in" [list -from [get_ports {reg_req reg_we reg_addr* reg_wdata*}]] \
    "ports reg, out" [list -to [get_ports {reg_ack reg_rdata*}]] \
]
set slow [lindex $CORNERS 0]
set fast [lindex $CORNERS end]
file mkdir $RESULTS_DIR/$stage
set channel [open $RESULTS_DIR/$stage/$report w]
puts $channel "# path classes of $stage, functional mode, wires from the $wires$fill_note"
puts $channel [format "%-38s %10s %10s  %s" class setup_slow hold_fast "worst setup endpoint"]
foreach {name options} $classes {
    set setup [lindex [find_timing_paths -path_delay max -scenes $slow -sort_by_slack {*}$options] 0]
    set hold [lindex [find_timing_paths -path_delay min -scenes $fast -sort_by_slack {*}$options] 0]
    if {$setup eq "" || $hold eq ""} {
        error "path class '$name' matches no path"
    }
    set line [format "%-38s %10.3f %10.3f  %s" $name [get_property $setup slack] [get_property $hold slack] \
        [get_full_name [get_property $setup endpoint]]]
    puts $line
    puts $channel $line
}
close $channel
