set block [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]

# gate area of each decap master
# Widths and lengths are those of the kit's cell netlist (CDL), in which W is the total over all
# fingers.
set cell_netlist $KIT_DIR/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl
set decap_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[string match *_decap_* [$master getName]]} {
            lappend decap_masters $master
        }
    }
}
if {![llength $decap_masters]} {
    error "no decap master in the libraries"
}

proc scaled {value} {
    if {![regexp {^([-+.0-9eE]+)([a-zA-Z]*)$} $value -> number unit]} {
        error "unreadable value $value"
    }
    set scale [dict create "" 1.0 u 1e-6 n 1e-9 p 1e-12]
    set unit [string tolower $unit]
    if {![dict exists $scale $unit]} {
        error "unknown unit in $value"
    }
    return [expr {$number * [dict get $scale $unit]}]
}

set channel [open $cell_netlist]
set subcircuit ""
array unset gate_area
while {[gets $channel line] >= 0} {
    if {[regexp -nocase {^\.SUBCKT\s+(\S+)} $line -> name]} {
        set subcircuit $name
    } elseif {[regexp -nocase {^\.ENDS} $line]} {
        set subcircuit ""
    } elseif {[string match *_decap_* $subcircuit] && [regexp -nocase {^[MX]\S*\s+\S+\s+\S+\s+\S+\s+\S+\s+(\S+)\s(.*)$} $line -> model parameters]} {
        set width ""
        set length ""
        set multiplier 1
        regexp -nocase {\mw=(\S+)} $parameters -> width
        regexp -nocase {\ml=(\S+)} $parameters -> length
        regexp -nocase {\mm=(\S+)} $parameters -> multiplier
        if {$width eq "" || $length eq ""} {
            error "no W or L for a device of $subcircuit: $line"
        }
        set area [expr {[scaled $width] * [scaled $length] * $multiplier * 1e12}]
        dict incr gate_area($subcircuit) $model 0
        dict set gate_area($subcircuit) $model [expr {[dict get $gate_area($subcircuit) $model] + $area}]
    }
}
close $channel


# decaps placed
array unset count
foreach inst [$block getInsts] {
    incr count([[$inst getMaster] getName])
}
set total_count 0
set total_area 0.0
set total_capacitance 0.0
set lines {}
lappend lines [format "%-16s %8s %10s %12s %11s %12s" cell count cell_um2 gate_um2/cell cap_fF/cell total_pF]
foreach master $decap_masters {
    set name [$master getName]
    if {![info exists gate_area($name)]} {
        error "no devices for $name in $cell_netlist"
    }
    set gate 0.0
    set capacitance 0.0
    dict for {model area} $gate_area($name) {
        if {![dict exists $GATE_CAPACITANCE $model]} {
            error "no gate capacitance for model $model of $name"
        }
        set gate [expr {$gate + $area}]
        set capacitance [expr {$capacitance + $area * [dict get $GATE_CAPACITANCE $model]}]
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($db_units) / $db_units}]
    set placed [expr {[info exists count($name)] ? $count($name) : 0}]
    set density($name) [expr {$capacitance / $cell_area}]
    incr total_count $placed
    set total_area [expr {$total_area + $placed * $cell_area}]
    set total_capacitance [expr {$total_capacitance + $placed * $capacitance / 1000.0}]
    lappend lines [format "%-16s %8d %10.3f %12.3f %11.2f %12.1f" $name $placed $cell_area $gate $capacitance \
        [expr {$placed * $capacitance / 1000.0}]]
}
lappend lines [format "%-16s %8d %10.0f %12s %11s %12.1f" total $total_count $total_area "" "" $total_capacitance]

# free sites
# Row area less the cells, macros with their halos, and placement blockages over each row. Fill
# and decap cells count as free.
set blocked {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        set x0 [expr {$x0 - [$halo xMin]}]
        set y0 [expr {$y0 - [$halo yMin]}]
        set x1 [expr {$x1 + [$halo xMax]}]
        set y1 [expr {$y1 + [$halo yMax]}]
    }
    lappend blocked [list $x0 $y0 $x1 $y1]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rows [$block getRows]
set row_base [[[lindex $rows 0] getBBox] yMin]
set row_height [[[lindex $rows 0] getBBox] dy]
foreach row $rows {
    set row_base [expr {min($row_base, [[$row getBBox] yMin])}]
}
array unset spans
foreach box $blocked {
    lassign $box x0 y0 x1 y1
    set first [expr {int(floor(($y0 - $row_base) / double($row_height)))}]
    set last [expr {int(ceil(($y1 - $row_base) / double($row_height))) - 1}]
    for {set index $first} {$index <= $last} {incr index} {
        lappend spans($index) $box
    }
}
set row_area 0.0
set free_area 0.0
foreach row $rows {
    set box [$row getBBox]
    set row_y0 [$box yMin]
    set row_y1 [$box yMax]
    set index [expr {($row_y0 - $row_base) / $row_height}]
    set intervals {}
    if {[info exists spans($index)]} {
        foreach span $spans($index) {
            lassign $span x0 y0 x1 y1
            if {$y0 < $row_y1 && $y1 > $row_y0 && $x0 < [$box xMax] && $x1 > [$box xMin]} {
                lappend intervals [list [expr {max($x0, [$box xMin])}] [expr {min($x1, [$box xMax])}]]
            }
        }
    }
    set covered 0
    set reach [$box xMin]
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval x0 x1
        if {$x1 <= $reach} {
            continue
        }
        incr covered [expr {$x1 - max($x0, $reach)}]
        set reach $x1
    }
    set height [expr {($row_y1 - $row_y0) / double($db_units)}]
    set row_area [expr {$row_area + [$box dx] / double($db_units) * $height}]
    set free_area [expr {$free_area + ([$box dx] - $covered) / double($db_units) * $height}]
}

# aim
# The switched capacitance per core clock cycle is that of the power analysis, and the aim is five
# times it.
set DECAP_AIM_PF [expr {5 * $SWITCHED_CAPACITANCE_PF}]
set best_density 0.0
foreach name [array names density] {
    set best_density [expr {max($best_density, $density($name))}]
}
set bound [expr {$free_area * $best_density / 1000.0}]
lappend lines ""
lappend lines [format "row area %.0f um2, free sites %.0f um2 (%.1f %%), decap cells %.0f um2 (%.1f %% of the free sites)" \
    $row_area $free_area [expr {100.0 * $free_area / $row_area}] $total_area \
    [expr {$free_area > 0 ? 100.0 * $total_area / $free_area : 0}]]
lappend lines [format "decap capacitance %.1f pF, %.2f times the switched %.0f pF per cycle, %.0f %% of the aim of %.0f pF" \
    $total_capacitance [expr {$total_capacitance / $SWITCHED_CAPACITANCE_PF}] $SWITCHED_CAPACITANCE_PF \
    [expr {100.0 * $total_capacitance / $DECAP_AIM_PF}] $DECAP_AIM_PF]
lappend lines [format "every free site at the best decap density (%.2f fF/um2) would give %.1f pF" $best_density $bound]

set report $RESULTS_DIR/final/$DESIGN_NAME.decap.txt
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
