# Release 2.0's global placement with release 2.1's read regions in the database, then each output
# register bit of a memory set in front of its own A_DOUT pin, saved again as this flow's global
# placement stage. The placer keeps a unit's cells inside its strip but orders them by the wires
# beyond, which left bits up to 360 um along the strip from their pins. Legalization follows in the
# placement stage.
source_released flow/place_global.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL" || ![string match read_* [$group getName]]} {
        continue
    }
    set boundary [lindex [$region getBoundaries] 0]
    set flops [dict create]
    set memory ""
    foreach inst [$group getInsts] {
        if {[regexp {^(.*)\.rdata_q\\?\[(\d+)\\?\]} [$inst getName] -> unit bit]} {
            dict set flops $bit $inst
            set memory [$block findInst $unit.u_ram]
        }
    }
    if {$memory eq "" || $memory eq "NULL"} {
        error "read region [$group getName] holds no output register of a memory"
    }
    # rows of the strip, nearest the memory first
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]
            && [$box xMin] <= [$boundary xMin] && [$box xMax] >= [$boundary xMax]} {
            lappend rows [list [$box yMin] [$row getSite]]
        }
    }
    if {![llength $rows]} {
        error "no full row inside read region [$group getName]"
    }
    set south [expr {[[$memory getBBox] yMin] >= [$boundary yMax]}]
    set rows [lsort -integer -index 0 {*}[expr {$south ? "-decreasing" : ""}] $rows]
    set site_width [[lindex $rows 0 1] getWidth]
    # bits in pin order along the edge, each in the next row of the strip in turn
    set placed {}
    foreach iterm [$memory getITerms] {
        if {[regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit] && [dict exists $flops $bit]} {
            set pin [$iterm getBBox]
            lappend placed [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $bit]
        }
    }
    set index 0
    foreach entry [lsort -integer -index 0 $placed] {
        lassign $entry pin_x bit
        set inst [dict get $flops $bit]
        set width [[$inst getMaster] getWidth]
        set x [expr {$pin_x - $width / 2}]
        set x [expr {[$boundary xMin] + (($x - [$boundary xMin]) / $site_width) * $site_width}]
        set x [expr {max([$boundary xMin], min([$boundary xMax] - $width, $x))}]
        set y [lindex $rows [expr {$index % [llength $rows]}] 0]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr index
        incr moved
    }
    puts [format "place_global read bits %s %d set in front of their pins over %d rows" [$group getName] $index [llength $rows]]
}
if {!$moved} {
    error "no output register bit was set in front of its pin"
}
save_stage place_global
