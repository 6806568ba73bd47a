# Release 1.3's scan swap, then a read region in front of each memory's pin edge, saved again as
# this flow's scan swap stage. The swap makes every flop anew under its name, so a group made
# before it would lose the output registers.
source_released flow/scan_swap.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($MACRO_PLACE_HALO * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set margin [expr {round($READ_REGION_MARGIN * $dbu)}]
set setback [expr {round($READ_REGION_END_SETBACK * $dbu)}]

set unit_cells [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [regexp {^(.*\.u_(?:tap|turn)_mem)\.} [$inst getName] -> unit]} {
        dict lappend unit_cells $unit $inst
    }
}

set regions 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp {^(.*)\.u_ram$} [$inst getName] -> unit] || ![dict exists $unit_cells $unit]} {
        error "memory [$inst getName] has no unit cells to hold in its read region"
    }
    # the extent of the read data pins, and the side that they face
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {[string match $MEMORY_OUTPUT_PATTERN [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
    }
    if {![llength $xs]} {
        error "memory [$inst getName] has no $MEMORY_OUTPUT_PATTERN pins"
    }
    set x0 [expr {max([$core xMin], [tcl::mathfunc::min {*}$xs] - $margin)}]
    set x1 [expr {min([$core xMax], [tcl::mathfunc::max {*}$xs] + $margin)}]
    # An end that does not reach the core's edge stands back from the mouth of the corridor or band
    # that it faces, so that cells can still stand beside the mouth.
    set box [$inst getBBox]
    if {[$box xMin] > [$core xMin]} {
        set x0 [expr {$x0 + $setback}]
    }
    if {[$box xMax] < [$core xMax]} {
        set x1 [expr {$x1 - $setback}]
    }
    # The strip is as deep as whole rows need to hold the unit's cells at the region density, since
    # the placer keeps every other cell out of a region.
    set area 0.0
    foreach cell [dict get $unit_cells $unit] {
        set master [$cell getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    set rows [expr {int(ceil($area / $READ_REGION_DENSITY / ($x1 - $x0) / $row_height))}]
    set depth [expr {$rows * $row_height}]
    set south [expr {[tcl::mathfunc::max {*}$ys] - [$box yMin] < [$box yMax] - [tcl::mathfunc::min {*}$ys]}]
    if {$south} {
        set y1 [expr {[$box yMin] - $halo}]
        set y0 [expr {$y1 - $depth}]
    } else {
        set y0 [expr {[$box yMax] + $halo}]
        set y1 [expr {$y0 + $depth}]
    }
    if {$y0 < [$core yMin] || $y1 > [$core yMax]} {
        error "the read region of [$inst getName] leaves the core"
    }
    set name "read_[string map {. _ [ _ ] _ \\ {}} $unit]"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach cell [dict get $unit_cells $unit] {
        $group addInst $cell
    }
    incr regions
    puts [format "scan_swap read region %s cells %d area %.0f um2 rows %d facing %s box %.2f %.2f %.2f %.2f" $unit \
        [llength [dict get $unit_cells $unit]] [expr {$area / $dbu / $dbu}] $rows [expr {$south ? "south" : "north"}] \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
if {$regions != 7} {
    error "$regions read regions made, expected one for each of the seven memories"
}
save_stage scan_swap
