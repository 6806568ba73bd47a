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
# Global placement weighs a gate's clock nets lightly and leaves it near its enable. The registers
# of each gate are split at the median of their longer side until every cluster spans at most
# CLOCK_GATE_SPAN, each cluster gets a copy of the gate, and each gate stands at the median of its
# registers, so that the gated branches stay short.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span_limit [expr {round($CLOCK_GATE_SPAN * $dbu)}]

proc pin_center {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_registers {iterms} {
    set points [lmap iterm $iterms {list $iterm {*}[pin_center $iterm]}]
    set xs [lsort -integer [lmap point $points {lindex $point 1}]]
    set ys [lsort -integer [lmap point $points {lindex $point 2}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {max($width, $height) <= $::span_limit || [llength $iterms] < 2 * $::CLOCK_GATE_MIN_REGISTERS} {
        return [list $iterms]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
    set middle [expr {[llength $sorted] / 2}]
    return [concat [split_registers [lrange $sorted 0 [expr {$middle - 1}]]] \
        [split_registers [lrange $sorted $middle end]]]
}

proc place_at_median {inst iterms} {
    set xs [lsort -integer [lmap iterm $iterms {lindex [pin_center $iterm] 0}]]
    set ys [lsort -integer [lmap iterm $iterms {lindex [pin_center $iterm] 1}]]
    set middle [expr {[llength $xs] / 2}]
    set master [$inst getMaster]
    $inst setLocation [expr {[lindex $xs $middle] - [$master getWidth] / 2}] \
        [expr {[lindex $ys $middle] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return [list [expr {([lindex $xs end] - [lindex $xs 0]) / double($::dbu)}] \
        [expr {([lindex $ys end] - [lindex $ys 0]) / double($::dbu)}]]
}

set gates [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] in $CLOCK_GATE_MASTERS ? $inst : [continue]}
}]
set gate_report [open $RESULTS_DIR/place/$DESIGN_NAME.clock_gates.txt w]
puts $gate_report [format "%-66s %6s %9s %9s" gate sinks width_um height_um]
set copies 0
foreach inst $gates {
    set gated [[$inst findITerm $CLOCK_GATE_OUTPUT_PIN] getNet]
    set iterms [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $iterms]} {
        error "clock gate [$inst getName] drives nothing"
    }
    set clusters [split_registers $iterms]
    set index 0
    foreach cluster $clusters {
        set gate $inst
        if {$index > 0} {
            set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$index"]
            foreach pin [list $CLOCK_GATE_CLOCK_PIN $CLOCK_GATE_ENABLE_PIN $CLOCK_GATE_TEST_PIN] {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gated getName]_$index"]
            $net setSigType CLOCK
            [$gate findITerm $CLOCK_GATE_OUTPUT_PIN] connect $net
            foreach iterm $cluster {
                $iterm disconnect
                $iterm connect $net
            }
            incr copies
        }
        lassign [place_at_median $gate $cluster] width height
        puts $gate_report [format "%-66s %6d %9.1f %9.1f" [$gate getName] [llength $cluster] $width $height]
        incr index
    }
}
close $gate_report
puts "place clock gates: [llength $gates] in the RTL, $copies copies"
global_connect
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
report_gate_enables place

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
