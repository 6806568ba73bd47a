source flow/settings.tcl
set clock_tree_built 1
# the build folder that holds the final stage, and gets the trial beside it
set RESULTS_DIR $::env(METAL_TRIAL_RESULTS)
load_stage final $CORNERS $MODES

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trial $RESULTS_DIR/metal_trial
file mkdir $trial

# spare cells
# The trial takes one flop, one NOR and one inverter of this array group, each still on its tie
# cells. The bit that they make is read by nothing.
set TRIAL_GROUP spare_6_3
set masters [dict create]
foreach {kind master count} $SPARE_CELLS {
    dict set masters $kind $master
}
set members {}
foreach inst [$block getInsts] {
    if {[string match ${TRIAL_GROUP}_* [$inst getName]]} {
        lappend members $inst
    }
}
set tie_nets {}
foreach inst $members {
    if {[[$inst getMaster] getName] in [list [dict get $masters tiehi] [dict get $masters tielo]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend tie_nets [$iterm getNet]
            }
        }
    }
}

proc signal_iterms {inst direction} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
            lappend iterms $iterm
        }
    }
    return [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} $iterms]
}

# A gate is free while every input is on a tie cell and its output is open. A flop is free while
# its data input is on a tie cell.
proc free_spare {kind} {
    set master [dict get $::masters $kind]
    foreach inst $::members {
        if {![string match "${::TRIAL_GROUP}_$kind\[0-9\]*" [$inst getName]] || [[$inst getMaster] getName] ne $master} {
            continue
        }
        set free 1
        foreach iterm [signal_iterms $inst input] {
            if {$kind eq "flop" && [[$iterm getMTerm] getName] ne $::FLOP_DATA_PIN} {
                continue
            }
            if {[$iterm getNet] eq "NULL" || [$iterm getNet] ni $::tie_nets} {
                set free 0
            }
        }
        if {$kind ne "flop"} {
            foreach iterm [signal_iterms $inst output] {
                if {[$iterm getNet] ne "NULL"} {
                    set free 0
                }
            }
        }
        if {$free} {
            return $inst
        }
    }
    error "no free $kind ($master) in spare group $::TRIAL_GROUP"
}
set flop [free_spare flop]
set nor [free_spare nor]
set inv [free_spare inv]
set flop_output [[$flop findITerm $FLOP_OUTPUT_PIN] getNet]
if {$flop_output eq "NULL"} {
    error "[$flop getName] has no output net, so it is not in a scan chain"
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock root of a register, through buffers and clock gates
proc clock_root {net} {
    for {set level 0} {$level < 32} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
        if {[[$inst getMaster] getName] in $::CLOCK_GATE_MASTERS} {
            set net [[$inst findITerm $::CLOCK_GATE_CLOCK_PIN] getNet]
        } elseif {[llength $cell] && [get_property [lindex $cell 0] is_buffer]} {
            set net [[$inst findITerm $::CLOCK_BUFFER_INPUT_PIN] getNet]
        } else {
            return [$inst getName]
        }
    }
    error "no clock root within 32 levels above [$net getName]"
}

# event
# The event is the output of the nearest register of this name on the array's clock. The FIR
# sum's saturation flag is high for one cycle in each finished slice that saturates.
set TRIAL_EVENT {u_fir_sum.saturated_q*}
foreach {domain clock_mux reset_sync} $SPARE_DOMAINS {
    if {$domain eq "array"} {
        set array_clock $clock_mux
    }
}
lassign [center $flop] flop_x flop_y
set event ""
foreach inst [$block getInsts] {
    if {![string match $TRIAL_EVENT [$inst getName]]} {
        continue
    }
    set clock [$inst findITerm $FLOP_CLOCK_PIN]
    set output [$inst findITerm $FLOP_OUTPUT_PIN]
    if {$clock eq "NULL" || $output eq "NULL" || [$clock getNet] eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    if {[clock_root [$clock getNet]] ne $array_clock} {
        continue
    }
    lassign [center $inst] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$event eq "" || $distance < $event_distance} {
        set event [$output getNet]
        set event_register $inst
        set event_distance $distance
    }
}
if {$event eq ""} {
    error "no register $TRIAL_EVENT on the clock of $array_clock"
}
puts "metal_trial event [$event getName] from [$event_register getName], [format %.1f [expr {$event_distance / double($dbu)}]] um from [$flop getName]"

# wire length at the start
set start_length 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr start_length [[$net getWire] getLength]
    }
}

# edits
# The flop's data input becomes the NOR of the event and its own output, inverted, so the bit is
# set by the event and held until reset. The flop keeps its clock, reset and scan path.
foreach {layer adjustment} $GRT_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set touched {}
proc rewire {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::touched $old
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched $net
}

# The spare gates are kept from repair, and the database refuses to connect the pins of a kept
# cell, so the mark is lifted for the edits and set again after them.
foreach inst [list $flop $nor $inv] {
    set kept($inst) [$inst isDoNotTouch]
    $inst setDoNotTouch 0
}
set nor_output [odb::dbNet_create $block "[$nor getName]_y"]
set inv_output [odb::dbNet_create $block "[$inv getName]_y"]
lassign [signal_iterms $nor input] nor_first nor_second
rewire $nor_first $event
rewire $nor_second $flop_output
rewire [lindex [signal_iterms $nor output] 0] $nor_output
rewire [lindex [signal_iterms $inv input] 0] $nor_output
rewire [lindex [signal_iterms $inv output] 0] $inv_output
rewire [$flop findITerm $FLOP_DATA_PIN] $inv_output
foreach inst [list $flop $nor $inv] {
    $inst setDoNotTouch $kept($inst)
}

# Every touched net loses its wires, so the router draws it anew from its pins. A tie net would
# otherwise keep a wire onto a pin that it no longer drives.
set touched [lsort -unique $touched]
set edited_length 0
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        incr edited_length [[$net getWire] getLength]
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $trial/$DESIGN_NAME.congestion.rpt

# detailed route of the touched nets
# The router's antenna cure is held to bridges on other layers, because a diode or a repeater
# would be a new cell.
tee -variable route_log [list detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -via_in_pin_bottom_layer $DRT_VIA_IN_PIN_BOTTOM -via_in_pin_top_layer $DRT_VIA_IN_PIN_TOP \
    -droute_end_iter $DRT_END_ITERATION -output_drc $trial/$DESIGN_NAME.drc.rpt -verbose 1 -bridge_antennas]
set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
if {![llength $counts]} {
    error "the router gave no violation count"
}
set router_violations [lindex $counts end]

tee -variable antenna_log [list check_antennas -report_file $trial/$DESIGN_NAME.antenna.txt]
if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
    error "check_antennas gave no violation count"
}

set routed_length 0
set result_length 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    incr result_length [[$net getWire] getLength]
    if {$net in $touched} {
        incr routed_length [[$net getWire] getLength]
    }
}

# database, DEF and netlist
# These are written ahead of extraction, which drops the router's patches.
save_stage metal_trial
write_def $trial/$DESIGN_NAME.def
write_verilog -remove_cells [concat $DECAP_CELLS $FILL_CELLS] $trial/$DESIGN_NAME.v

set channel [open $trial/$DESIGN_NAME.stream.txt w]
puts $channel "tech_file $KLAYOUT_TECH_FILE"
puts $channel "layer_map $KLAYOUT_LAYER_MAP"
puts $channel "lef_files [list $TECH_LEF $SC_LEF {*}$ADDITIONAL_LEFS]"
puts $channel "cell_gds [list $SC_GDS {*}$ADDITIONAL_GDS]"
close $channel

# start and result DEF
# Components are compared by name, master, status, place and orientation. A net counts as
# rerouted if its connections or wires differ, or if it is new.
proc def_sections {file} {
    set components [dict create]
    set nets [dict create]
    set special ""
    set section ""
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^(COMPONENTS|SPECIALNETS|NETS) } $line -> name]} {
            set section $name
            continue
        }
        if {[regexp {^END (COMPONENTS|SPECIALNETS|NETS)} $line]} {
            set section ""
            continue
        }
        switch $section {
            COMPONENTS {
                if {[regexp {^\s*-\s+(\S+)\s+(.*?)\s*;\s*$} $line -> name rest]} {
                    dict set components $name $rest
                }
            }
            SPECIALNETS {
                append special $line "\n"
            }
            NETS {
                if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
                    set net $name
                }
                dict append nets $net $line "\n"
            }
        }
    }
    close $channel
    if {![dict size $components] || ![dict size $nets]} {
        error "$file has no components or no nets"
    }
    return [list $components $nets $special]
}

lassign [def_sections $RESULTS_DIR/final/$DESIGN_NAME.def] start_components start_nets start_special
lassign [def_sections $trial/$DESIGN_NAME.def] result_components result_nets result_special
set added {}
set moved {}
set removed {}
dict for {name place} $result_components {
    if {![dict exists $start_components $name]} {
        lappend added $name
    } elseif {[dict get $start_components $name] ne $place} {
        lappend moved $name
    }
}
dict for {name place} $start_components {
    if {![dict exists $result_components $name]} {
        lappend removed $name
    }
}
set rerouted {}
set nets_removed {}
dict for {name text} $result_nets {
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $text} {
        lappend rerouted $name
    }
}
dict for {name text} $start_nets {
    if {![dict exists $result_nets $name]} {
        lappend nets_removed $name
    }
}
set edited [lmap net $touched {$net getName}]
set unplanned [lmap name $rerouted {expr {$name in $edited ? [continue] : $name}}]
set supply_changed [expr {$start_special ne $result_special}]

# timing of the new paths
# The worst path through the new gates and the worst from the flop, which also drives the next scan
# input, in each scene. The via resistance is the technology LEF's, as in the final stage.
set_tech_via_resistance
extract_parasitics -for_timing -ext_model_file $RCX_RULES
report_stage metal_trial
set through [get_pins -of_objects [get_cells [list [$nor getName] [$inv getName]]] -filter "direction == output"]
set timing {}
set worst_slack 1e9
foreach scene [lmap scene [sta::scenes] {$scene name}] {
    foreach {check delay} {setup max hold min} {
        set paths [concat [find_timing_paths -path_delay $delay -scenes $scene -through $through -sort_by_slack] \
            [find_timing_paths -path_delay $delay -scenes $scene -from [$flop getName] -sort_by_slack]]
        if {![llength $paths]} {
            continue
        }
        set paths [lsort -command {apply {{a b} {
            expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
        }}} $paths]
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set worst_slack [expr {min($worst_slack, $slack)}]
        lappend timing [format "%-11s %-6s %8.3f ns  %s -> %s" $scene $check $slack \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
report_checks -path_delay max -through $through -format full_clock_expanded -fields {slew cap fanout} \
    > $trial/$DESIGN_NAME.trial_paths.txt
report_checks -path_delay min -scenes [lindex $CORNERS end] -through $through -format full_clock_expanded \
    -fields {slew cap fanout} >> $trial/$DESIGN_NAME.trial_paths.txt

# report
set channel [open $trial/$DESIGN_NAME.trial.txt w]
puts $channel "group $TRIAL_GROUP"
puts $channel "flop [$flop getName] [[$flop getMaster] getName]"
puts $channel "nor [$nor getName] [[$nor getMaster] getName]"
puts $channel "inverter [$inv getName] [[$inv getMaster] getName]"
puts $channel "event [$event getName] from [$event_register getName] [format %.1f [expr {$event_distance / double($dbu)}]] um"
puts $channel "nets_edited [llength $edited] $edited"
puts $channel "nets_rerouted [llength $rerouted] $rerouted"
puts $channel "nets_rerouted_unedited [llength $unplanned] $unplanned"
puts $channel "nets_removed [llength $nets_removed] $nets_removed"
puts $channel "supply_nets_changed $supply_changed"
puts $channel [format "wire_edited_nets_um %.1f before %.1f after" [expr {$edited_length / double($dbu)}] \
    [expr {$routed_length / double($dbu)}]]
puts $channel [format "wire_added_um %.1f (%.1f to %.1f)" [expr {($result_length - $start_length) / double($dbu)}] \
    [expr {$start_length / double($dbu)}] [expr {$result_length / double($dbu)}]]
puts $channel "cells_added [llength $added] $added"
puts $channel "cells_removed [llength $removed] $removed"
puts $channel "cells_moved [llength $moved] $moved"
puts $channel "antenna_violations $antenna_nets"
puts $channel "router_violations $router_violations"
puts $channel [join $timing "\n"]
close $channel
puts "metal_trial: [llength $edited] nets edited, [llength $rerouted] rerouted, [llength $added] cells added,\
    [llength $removed] removed, [llength $moved] moved, $antenna_nets antenna and $router_violations router violations,\
    worst slack [format %.3f $worst_slack] ns"

if {[llength $added] || [llength $removed] || [llength $moved] || [llength $unplanned] || [llength $nets_removed]
    || $supply_changed || $antenna_nets || $router_violations || $worst_slack < 0} {
    error "the trial is no change in metal alone on the touched nets, or leaves a violation: see $trial/$DESIGN_NAME.trial.txt"
}
