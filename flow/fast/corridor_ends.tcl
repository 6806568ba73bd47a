# The spare groups of the corridor's ends, for flow/fast/spares.tcl and checks/fast/spares.tcl. The
# settings name each with a placeholder, @corridor_north or @corridor_south, in place of the
# pattern of registers that a strip group stands beside; resolved_strips puts there the name of the
# placed cell nearest the middle of that corridor end.

# the middle of a corridor end: between the west memory and the east memory of a memory row
proc corridor_end {block side} {
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($::MACRO_PLACE_HALO * $dbu)}]
    set core [$block getCoreArea]
    set west {}
    set east {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set in_row [expr {$side eq "north" ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
        if {!$in_row} {
            continue
        }
        if {[$box xMin] == [$core xMin]} {
            set west $box
        } elseif {[$box xMax] == [$core xMax]} {
            set east $box
        }
    }
    if {$west eq "" || $east eq ""} {
        error "no corridor found between the memories of the $side row"
    }
    set x0 [expr {[$west xMax] + $halo}]
    set x1 [expr {[$east xMin] - $halo}]
    if {$side eq "north"} {
        set y0 [expr {max([$west yMin], [$east yMin])}]
        set y1 [$core yMax]
    } else {
        set y0 [$core yMin]
        set y1 [expr {min([$west yMax], [$east yMax])}]
    }
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# the placed cell, other than a spare, a fill or a decap cell, whose centre is nearest a point
proc nearest_cell {block x y} {
    set best ""
    set best_distance Inf
    set fill [concat $::FILL_CELLS $::DECAP_CELLS $::DECAP_GUARD_CELL]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED LOCKED}
            || [string match spare_* [$inst getName]] || [[$inst getMaster] getName] in $fill} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no placed cell found near ($x, $y)"
    }
    return $best
}

# SPARE_STRIPS with each placeholder replaced by the name of its anchor, as a string match pattern
proc resolved_strips {block strips} {
    set dbu [$block getDbUnitsPerMicron]
    set resolved {}
    foreach {name domain pattern} $strips {
        if {[regexp {^@corridor_(north|south)$} $pattern -> side]} {
            lassign [corridor_end $block $side] x y
            set anchor [nearest_cell $block $x $y]
            set pattern [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} [$anchor getName]]
            puts [format "corridor group %s at the %s end's middle (%.2f, %.2f) um, beside %s" $name $side \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$anchor getName]]
        }
        lappend resolved $name $domain $pattern
    }
    return $resolved
}
