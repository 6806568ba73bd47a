source flow/settings.tcl
set clock_tree_built 1
set RESULTS_DIR $::env(ECO_RESULTS)
read_libraries $CORNERS
read_db $RESULTS_DIR/edit/$DESIGN_NAME.odb
read_constraints $MODES
set_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $RESULTS_DIR/route
file mkdir $reports
source flow/eco_lib.tcl
index_fill

set channel [open $RESULTS_DIR/edit/$DESIGN_NAME.eco.txt]
set eco [dict create]
foreach line [split [read $channel] \n] {
    if {[llength $line]} {
        dict set eco [lindex $line 0] [lrange $line 1 end]
    }
}
close $channel
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] 1
}

# Cells that a repair adds go into fill beside the cells on their nets.
proc place_added {} {
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_cells [$inst getName]]} {
            dict set ::start_cells [$inst getName] 1
            if {![is_fill $inst]} {
                place_in_fill $inst [connected_cells $inst]
                dict lappend ::eco added [$inst getName]
            }
        }
    }
}

# Every other signal net is held, so that neither the antenna repair nor the router changes it.
set touched [dict create]
foreach name [dict get $eco touched_nets] {
    dict set touched $name 1
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        lappend held_nets [string map {\\ {}} [$net getName]]
    }
}
set held_nets [get_nets $held_nets]
set_dont_touch $held_nets

# global route of the touched nets
# Their wires are taken out, so that the router draws them anew from their pins.
global_route -start_incremental
foreach name [dict get $eco touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports/$DESIGN_NAME.congestion.rpt

# antennas of the new nets
global_route -start_incremental
repair_antennas $DIODE_CELL -ratio_margin $ANTENNA_RATIO_MARGIN -spare_given
place_added
global_route -end_incremental -congestion_report_file $reports/$DESIGN_NAME.congestion.rpt
global_connect

proc route_detail {} {
    detailed_route -bottom_routing_layer $::MIN_ROUTING_LAYER -top_routing_layer $::MAX_ROUTING_LAYER \
        -via_in_pin_bottom_layer $::DRT_VIA_IN_PIN_BOTTOM -via_in_pin_top_layer $::DRT_VIA_IN_PIN_TOP \
        -droute_end_iter $::DRT_END_ITERATION -output_drc $::reports/$::DESIGN_NAME.drc.rpt -verbose 1
}
route_detail

# hold in both modes, at both corners, on extracted wires
# The start cells other than fill are held, so that repair only adds buffers, and those go into
# fill.
extract_parasitics -for_timing -ext_model_file $RCX_RULES
set held {}
foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
        lappend held [string map {\\ {}} [$inst getName]]
    }
}
set held [get_cells $held]
set_dont_touch $held
set before [llength [$block getInsts]]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 1
place_added
global_route -end_incremental -congestion_report_file $reports/$DESIGN_NAME.congestion.rpt
unset_dont_touch $held
if {[llength [$block getInsts]] != $before} {
    global_connect
    route_detail
}
unset_dont_touch $held_nets
check_placement -verbose
tee -variable antenna_log -quiet [list check_antennas -report_file $reports/$DESIGN_NAME.antenna.txt]

extract_parasitics -for_timing -ext_model_file $RCX_RULES
report_stage route

# paths through the change
# Every path that leaves a new cell's output or ends at a new cell's input is reported in each
# scene. Scan paths into the flops whose scan input moved leave a new flop.
set new_cells [lmap name [concat [dict get $eco new_cells] [expr {[dict exists $eco added] ? [dict get $eco added] : {}}]] {
    string map {\\ {}} $name
}]
set outputs [get_pins -of_objects [get_cells $new_cells] -filter "direction == output"]
set inputs [get_pins -of_objects [get_cells $new_cells] -filter "direction == input"]
set channel [open $reports/$DESIGN_NAME.eco_paths.txt w]
set worst_setup 1e9
set worst_hold 1e9
foreach scene [lmap scene [sta::scenes] {$scene name}] {
    foreach {check delay} {setup max hold min} {
        set paths [concat \
            [find_timing_paths -path_delay $delay -scenes $scene -through $outputs \
                -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] \
            [find_timing_paths -path_delay $delay -scenes $scene -to $inputs \
                -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]]
        set paths [lsort -command {apply {{a b} {
            expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
        }}} $paths]
        if {![llength $paths]} {
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        puts $channel [format "%-11s %-6s %3d endpoints, worst slack %7.3f ns at %s" $scene $check [llength $paths] \
            $slack [get_full_name [get_property [lindex $paths 0] endpoint]]]
        if {$check eq "setup"} {
            set worst_setup [expr {min($worst_setup, $slack)}]
        } else {
            set worst_hold [expr {min($worst_hold, $slack)}]
        }
    }
}
close $channel
report_checks -path_delay max -through $outputs -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format full_clock_expanded >> $reports/$DESIGN_NAME.eco_paths.txt
report_checks -path_delay min -scenes [lindex $CORNERS end] -through $outputs -group_path_count 20 \
    -endpoint_path_count 1 -fields {slew cap fanout} -format full_clock_expanded >> $reports/$DESIGN_NAME.eco_paths.txt

# the paths from the event flops across the die to the sticky flops
set flop_names {}
foreach name $new_cells {
    if {[string match {*$_DFF*} $name]} {
        lappend flop_names $name
    }
}
set flops [get_cells $flop_names]
report_checks -path_delay max -from $flops -to $flops -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format full_clock_expanded >> $reports/$DESIGN_NAME.eco_paths.txt

set channel [open $reports/$DESIGN_NAME.eco.txt w]
puts $channel "added_by_repair [expr {[dict exists $eco added] ? [dict get $eco added] : {}}]"
puts $channel "removed_fill $eco_removed_fill"
puts $channel "setup_wns_ns [format %.3f $worst_setup]"
puts $channel "hold_wns_ns [format %.3f $worst_hold]"
close $channel
save_stage route

set violations 0
regexp {Found (\d+) net violations} $antenna_log -> violations
if {$worst_setup < 0 || $worst_hold < 0 || $violations > 0} {
    error "the change leaves setup $worst_setup ns, hold $worst_hold ns and $violations antenna violations"
}
