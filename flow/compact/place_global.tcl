source flow/settings.tcl
load_stage pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $SCAN_FLOP_MAP]

# registers at the pins
# The registers that take an input port or drive an output port are fenced beside its pins,
# because the port budget leaves them about a nanosecond once the clock tree is in.
proc buffered_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
        if {[llength $cell] && [get_property [lindex $cell 0] is_buffer]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[buffered_loads [$output getNet]]
                }
            }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

proc buffered_driver {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
        if {![llength $cell] || ![get_property [lindex $cell 0] is_buffer]} {
            return $driver
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return NULL
}

set core [$block getCoreArea]
set halo [expr {round($MACRO_PLACE_HALO * $dbu)}]
set setback [expr {round($PIN_REGISTER_FENCE_SETBACK * $dbu)}]
foreach port $PIN_REGISTER_FENCES {
    set registers {}
    set xs {}
    set ys {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^(.*?)(?:\[\d+\])?$} [$bterm getName] -> base] || $base ne $port} {
            continue
        }
        set box [$bterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
        set net [$bterm getNet]
        if {[$bterm getIoType] eq "INPUT"} {
            set pins [buffered_loads $net]
            set pin_name $FLOP_DATA_PIN
        } else {
            set pins [list [buffered_driver $net]]
            set pin_name $FLOP_OUTPUT_PIN
        }
        foreach iterm $pins {
            if {$iterm ne "NULL" && [[$iterm getMTerm] getName] eq $pin_name
                && [[[$iterm getInst] getMaster] getName] in $scan_masters} {
                lappend registers [$iterm getInst]
            }
        }
    }
    set registers [lsort -unique $registers]
    if {![llength $registers]} {
        error "no registers at the $port pins"
    }
    set area 0.0
    foreach inst $registers {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    # The fence stands inside the memory row, centred on the pins and wider than the corridor, so
    # that the corridor carries only the wires from the pins and not those of the next stage. It is
    # set back from the corridor's mouth, where the wires from the pins fan out.
    set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set half [expr {$PIN_REGISTER_FENCE_SPREAD * ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / 2}]
    set x0 [expr {max([$core xMin], round($middle - $half))}]
    set x1 [expr {min([$core xMax], round($middle + $half))}]

    # The fence keeps clear of the mouths of the bands between the memories of the east column,
    # where the tap memories' data and the filter groups' taps cross the corridor, so a fence that
    # would reach past the column's halo is moved west by the overlap.
    set column [$core xMax]
    foreach macro [$block getInsts] {
        set box [$macro getBBox]
        if {[[$macro getMaster] isBlock] && [$box xMax] == [$core xMax]} {
            set column [expr {min($column, [$box xMin] - $halo)}]
        }
    }
    if {$x1 > $column} {
        set x0 [expr {max([$core xMin], $x0 - ($x1 - $column))}]
        set x1 $column
    }
    set depth [expr {round($area / ($x1 - $x0) / $PIN_REGISTER_FENCE_DENSITY)}]
    set north [expr {[tcl::mathfunc::max {*}$ys] >= [$core yMax]}]
    set edge [expr {$north ? [$core yMax] : [$core yMin]}]
    foreach macro [$block getInsts] {
        set box [$macro getBBox]
        if {![[$macro getMaster] isBlock] || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
            continue
        }
        if {$north && [$box yMax] == [$core yMax]} {
            set edge [expr {min($edge, [$box yMin] - $halo - $setback)}]
        } elseif {!$north && [$box yMin] == [$core yMin]} {
            set edge [expr {max($edge, [$box yMax] + $halo + $setback)}]
        }
    }
    if {$north} {
        set y1 $edge
        set y0 [expr {$y1 - $depth}]
    } else {
        set y0 $edge
        set y1 [expr {$y0 + $depth}]
    }
    set region [odb::dbRegion_create $block "fence_$port"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region "fence_$port"]
    foreach inst $registers {
        $group addInst $inst
    }
    puts [format "place_global fence %s registers %d box %.2f %.2f %.2f %.2f" $port [llength $registers] \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

set options [list -density $PLACE_DENSITY]
if {$GPL_TIMING_DRIVEN} {
    lappend options -timing_driven
}
if {$GPL_ROUTABILITY_DRIVEN} {
    lappend options -routability_driven
}
global_placement {*}$options

estimate_parasitics -placement
file mkdir $RESULTS_DIR/place_global
report_design_area > $RESULTS_DIR/place_global/$DESIGN_NAME.area.txt
report_worst_slack -max > $RESULTS_DIR/place_global/$DESIGN_NAME.slack.txt
report_tns >> $RESULTS_DIR/place_global/$DESIGN_NAME.slack.txt

save_stage place_global
