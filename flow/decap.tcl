# Metal1 boxes of a master, rails left out
proc metal1_boxes {master} {
    set boxes {}
    set geometry [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend geometry {*}[$mpin getGeometry]
        }
    }
    foreach box $geometry {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "Metal1"} {
            continue
        }
        if {[$box xMin] <= 0 && [$box xMax] >= [$master getWidth]} {
            continue
        }
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# Closest Metal1 across the east edge of a master, with a decap abutted there in either
# orientation. A master flipped about the y axis turns its west edge to the east.
proc edge_space {master decap flipped} {
    set width [$master getWidth]
    set decap_width [$decap getWidth]
    set closest inf
    foreach box [metal1_boxes $master] {
        lassign $box x0 y0 x1 y1
        if {$flipped} {
            lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        foreach other [metal1_boxes $decap] {
            lassign $other u0 v0 u1 v1
            foreach inset [list $u0 [expr {$decap_width - $u1}]] {
                set dx [expr {$width - $x1 + $inset}]
                set dy [expr {max(0, max($v0, $y0) - min($v1, $y1))}]
                set closest [expr {min($closest, hypot($dx, $dy))}]
            }
        }
    }
    return $closest
}

# conflicting neighbours
set block [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]
set limit [expr {round($METAL1_MIN_SPACE * $db_units)}]
set decap_masters [lmap name $DECAP_CELLS {[ord::get_db] findMaster $name}]
array unset conflict
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
        dict set masters [$master getName] $master
    }
}
dict for {name master} $masters {
    foreach side {east west} flipped {0 1} {
        foreach decap $decap_masters {
            set space [edge_space $master $decap $flipped]
            if {$space < $limit} {
                set conflict($name,$side) 1
                puts "decap: [$decap getName] on the $side of $name leaves [expr {$space / double($db_units)}] um of Metal1 space"
            }
        }
    }
}
puts "decap: [array size conflict] conflicting cell sides"

# guard sites
# A plain fill cell is placed on each conflicting side that is still free, so that the decaps
# that fill the gap stand one site off the neighbour.
set guard_master [[ord::get_db] findMaster $DECAP_GUARD_CELL]
set site_width [$guard_master getWidth]
array unset starts
array unset ends
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set starts([$box xMin],[$box yMin]) 1
    set ends([$box xMax],[$box yMin]) 1
}
array unset row_spans
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_spans([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
}
set guards 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![array size conflict] || ![dict exists $masters $name]} {
        continue
    }
    set box [$inst getBBox]
    set flipped [expr {[$inst getOrient] in {MY R180}}]
    foreach side {east west} {
        set master_side [expr {$flipped ? ($side eq "east" ? "west" : "east") : $side}]
        if {![info exists conflict($name,$master_side)]} {
            continue
        }
        if {$side eq "east"} {
            set x [$box xMax]
            set taken [info exists starts($x,[$box yMin])]
        } else {
            set x [expr {[$box xMin] - $site_width}]
            set taken [info exists ends([$box xMin],[$box yMin])]
        }
        set y [$box yMin]
        if {$taken || ![info exists row_spans($y)]} {
            continue
        }
        foreach span $row_spans($y) {
            lassign $span row_start row_end orient
            if {$x >= $row_start && $x + $site_width <= $row_end} {
                set guard [odb::dbInst_create $block $guard_master decap_guard_$guards]
                $guard setOrient $orient
                $guard setLocation $x $y
                $guard setPlacementStatus FIRM
                set starts($x,$y) 1
                set ends([expr {$x + $site_width}],$y) 1
                incr guards
                break
            }
        }
    }
}
puts "decap: $guards guard cells placed"

# decaps ahead of plain fill
# The plain fill cells of four and eight sites are left out, since they are wider than a decap
# and would take the gaps first.
filler_placement [concat $DECAP_CELLS $DECAP_PLAIN_FILL]
global_connect

# Metal1 check
# The router checks the decaps against its own vias and patches, which no standalone cell
# test sees.
set check_report $RESULTS_DIR/final/$DESIGN_NAME.decap_drc.rpt
file mkdir [file dirname $check_report]
detailed_route -check_only -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -output_drc $check_report -verbose 0
set channel [open $check_report]
set violations [regexp -all -line {^\s*bbox = .* on Layer Metal1$} [read $channel]]
close $channel
if {$violations} {
    error "decap fill leaves $violations Metal1 violations, see $check_report"
}
