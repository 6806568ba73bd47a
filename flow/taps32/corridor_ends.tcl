# The spare groups of the corridor's ends by release 2.1's procedures. A memory row of release 3.0
# holds three memories, and its corridor is the gap between two of them that is at least
# MIN_CORRIDOR_WIDTH wide, so release 2.1's corridor_end, which takes the gap between the row's
# outer memories, is replaced here. The group stands a quarter of the corridor end's depth from its
# inner end, because in the middle the south group left two tracks of overflow where the monitor
# output bus fans in to its pins.
source flow/fast/corridor_ends.tcl

proc corridor_end {block side} {
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($::MACRO_PLACE_HALO * $dbu)}]
    set core [$block getCoreArea]
    set row {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]
            && ($side eq "north" ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin])} {
            lappend row [list [$box xMin] $box]
        }
    }
    set gaps {}
    set previous ""
    foreach entry [lsort -integer -index 0 $row] {
        set box [lindex $entry 1]
        if {$previous ne "" && [$box xMin] - [$previous xMax] >= round($::MIN_CORRIDOR_WIDTH * $dbu)} {
            lappend gaps [list $previous $box]
        }
        set previous $box
    }
    if {[llength $gaps] != 1} {
        error "[llength $gaps] corridors found between the memories of the $side row, expected one"
    }
    lassign [lindex $gaps 0] west east
    set x0 [expr {[$west xMax] + $halo}]
    set x1 [expr {[$east xMin] - $halo}]
    if {$side eq "north"} {
        set inner [expr {max([$west yMin], [$east yMin])}]
        set outer [$core yMax]
    } else {
        set inner [expr {min([$west yMax], [$east yMax])}]
        set outer [$core yMin]
    }
    return [list [expr {($x0 + $x1) / 2}] [expr {round($inner + ($outer - $inner) / 4.0)}]]
}
