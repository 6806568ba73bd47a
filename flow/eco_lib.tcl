# procedures of the ECO stages

proc odb_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [odb_name $name]]
    if {$inst eq "NULL"} {
        error "no cell $name"
    }
    return $inst
}

# placement
# Each new cell goes to the filler run nearest to its anchors. The fill it covers is removed and the
# rest of the run filled again, so that no start cell moves and no site is left empty.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_fill {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

proc connected_cells {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell ne $inst && [$cell isPlaced]} {
                lappend found $cell
            }
        }
    }
    return [lsort -unique $found]
}

proc index_fill {} {
    global fill_masters rows fill_in_row
    set fill_masters [lsort -integer -decreasing -index 0 [lmap name $::FILL_CELLS {
        set master [[ord::get_db] findMaster $name]
        list [$master getWidth] $master
    }]]

    set rows {}
    foreach row [$::block getRows] {
        set origin [$row getOrigin]
        lappend rows [list [lindex $origin 1] [lindex $origin 0] [$row getOrient] [$row getSiteCount] \
            [[$row getSite] getWidth] [[$row getSite] getHeight]]
    }
    set rows [lsort -integer -index 0 $rows]

    # new fill is numbered on from the last stage
    set ::eco_fill_count 0
    foreach inst [$::block getInsts] {
        if {[regexp {^eco_fill_(\d+)$} [$inst getName] -> number] && $number > $::eco_fill_count} {
            set ::eco_fill_count $number
        }
    }
    set ::eco_removed_fill {}
    set ::eco_added_fill {}

    set fill_in_row [dict create]
    foreach inst [$::block getInsts] {
        if {[is_fill $inst]} {
            set box [$inst getBBox]
            dict lappend fill_in_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
        }
    }
    foreach y [dict keys $fill_in_row] {
        dict set fill_in_row $y [lsort -integer -index 0 [dict get $fill_in_row $y]]
    }
}

proc fill_runs {y} {
    set runs {}
    set run {}
    foreach fill [dict get $::fill_in_row $y] {
        if {[llength $run] && [lindex $run end 1] == [lindex $fill 0]} {
            lappend run $fill
        } else {
            if {[llength $run]} {
                lappend runs $run
            }
            set run [list $fill]
        }
    }
    if {[llength $run]} {
        lappend runs $run
    }
    return $runs
}

proc fill_gap {y orient x_start x_end} {
    set x $x_start
    while {$x < $x_end} {
        set placed 0
        foreach entry $::fill_masters {
            lassign $entry width master
            if {$x + $width <= $x_end} {
                set inst [odb::dbInst_create $::block $master "eco_fill_[incr ::eco_fill_count]"]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                lappend ::eco_added_fill [$inst getName]
                dict lappend ::fill_in_row $y [list $x [expr {$x + $width}] $inst]
                set x [expr {$x + $width}]
                set placed 1
                break
            }
        }
        if {!$placed} {
            error "a gap of [expr {$x_end - $x}] dbu at $x $y takes no filler"
        }
    }
}

proc place_in_fill {inst anchors} {
    set points [lmap cell $anchors {center $cell}]
    if {![llength $points]} {
        error "[$inst getName] has no placed neighbour"
    }
    set tx [expr {round([tcl::mathop::+ 0 {*}[lmap p $points {lindex $p 0}]] / double([llength $points]))}]
    set ty [expr {round([tcl::mathop::+ 0 {*}[lmap p $points {lindex $p 1}]] / double([llength $points]))}]
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach row $::rows {
        lassign $row y row_x orient sites site_width site_height
        set dy [expr {abs($y + $site_height / 2 - $ty)}]
        if {[llength $best] && $dy >= [lindex $best 0]} {
            continue
        }
        if {![dict exists $::fill_in_row $y]} {
            continue
        }
        foreach run [fill_runs $y] {
            set low [lindex $run 0 0]
            set high [lindex $run end 1]
            if {$high - $low < $width} {
                continue
            }
            set x [expr {min(max($tx - $width / 2, $low), $high - $width)}]
            set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
            if {$x < $low} {
                incr x $site_width
            }
            if {$x + $width > $high} {
                continue
            }
            set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $y $orient $x $run]
            }
        }
    }
    if {![llength $best]} {
        error "no free site for [$inst getName]"
    }
    lassign $best cost y orient x run

    # the fill under the cell goes, the rest of the run is filled again
    set keep {}
    set covered {}
    foreach fill [dict get $::fill_in_row $y] {
        lassign $fill low high
        if {$high > $x && $low < $x + $width} {
            lappend covered $fill
        } else {
            lappend keep $fill
        }
    }
    dict set ::fill_in_row $y $keep
    foreach fill $covered {
        lappend ::eco_removed_fill [[lindex $fill 2] getName]
        odb::dbInst_destroy [lindex $fill 2]
    }
    fill_gap $y $orient [lindex $covered 0 0] $x
    fill_gap $y $orient [expr {$x + $width}] [lindex $covered end 1]
    dict set ::fill_in_row $y [lsort -integer -index 0 [dict get $::fill_in_row $y]]

    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "placed %-44s %-16s at %8.2f %8.2f um, %6.1f um from its anchors" [$inst getName] \
        [[$inst getMaster] getName] [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] [expr {$cost / double($::dbu)}]]
}


# clock, reset and scan enable sources
# A net's source is the first cell or port behind it that is not a buffer or inverter. A clock
# also notes each clock gate on the way, so that ungated and gated branches differ.
proc cell_kind {master} {
    set name [$master getName]
    if {![info exists ::cell_kinds($name)]} {
        set kind other
        if {$name in $::CLOCK_GATE_MASTERS} {
            set kind clock_gate
        } else {
            set cell [get_lib_cells -quiet */$name]
            if {[llength $cell] && [get_property [lindex $cell 0] is_buffer]} {
                set kind buffer
            } elseif {[llength $cell] && [get_property [lindex $cell 0] is_inverter]} {
                set kind inverter
            }
        }
        set ::cell_kinds($name) $kind
    }
    return $::cell_kinds($name)
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
