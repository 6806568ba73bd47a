# Release 2.0's floorplan and scan check on release 2.1's database, whose outline, memories, pins
# and chains are release 2.0's, and then release 2.1's read regions.
source_released flow/check_placed.tcl

# read regions
# Each memory's own unit, its output register, read enable and read clock gate, must be a group of
# a region along the memory's pin edge, every cell of it inside the region, and each output register
# bit within the distance below of its A_DOUT pin, as the plan asks (about 50 um).
set READ_DISTANCE_MAX 50.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0
set region_groups [dict create]
foreach group [$block getGroups] {
    if {[$group getRegion] ne "NULL"} {
        foreach inst [$group getInsts] {
            dict set region_groups [$inst getName] $group
        }
    }
}
foreach memory [$block getInsts] {
    if {![[$memory getMaster] isBlock]} {
        continue
    }
    if {![regexp {^(.*)\.u_ram$} [$memory getName] -> unit]} {
        check read_region.$unit 0 "memory [$memory getName] has no unit"
        continue
    }
    set cells {}
    foreach inst [$block getInsts] {
        if {[string first "$unit." [$inst getName]] == 0 && $inst ne $memory} {
            lappend cells $inst
        }
    }
    set groups [lsort -unique [lmap cell $cells {expr {[dict exists $region_groups [$cell getName]]
        ? [dict get $region_groups [$cell getName]] : "none"}}]]
    set outside 0
    if {[llength $groups] == 1 && $groups ne "none"} {
        set region [$groups getRegion]
        set boxes [$region getBoundaries]
        foreach cell $cells {
            set box [$cell getBBox]
            set inside 0
            foreach boundary $boxes {
                if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax]
                    && [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
                    set inside 1
                }
            }
            if {!$inside} {
                incr outside
            }
        }
    }
    check read_region.[string map {\\ {}} $unit].group [expr {[llength $cells] > 0 && [llength $groups] == 1
        && $groups ne "none" && $outside == 0}] \
        "[llength $cells] cells in groups [lmap group $groups {expr {$group eq "none" ? $group : [$group getName]}}], $outside outside their region"
    # distance from each output register bit to its pin
    set flops [dict create]
    foreach cell $cells {
        if {[regexp {\.rdata_q\\?\[(\d+)\\?\]} [$cell getName] -> bit]} {
            dict set flops $bit $cell
        }
    }
    set worst 0.0
    set worst_bit ""
    set bits 0
    foreach iterm [$memory getITerms] {
        if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [$iterm getBBox]
        set px [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
        set py [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
        if {![dict exists $flops $bit]} {
            set worst Inf
            set worst_bit "rdata_q\[$bit\] missing"
            continue
        }
        set box [[dict get $flops $bit] getBBox]
        set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $px) + abs(([$box yMin] + [$box yMax]) / 2.0 - $py)) / $dbu}]
        incr bits
        if {$distance > $worst} {
            set worst $distance
            set worst_bit "rdata_q\[$bit\]"
        }
    }
    check read_region.[string map {\\ {}} $unit].distance [expr {$bits > 0 && $worst <= $READ_DISTANCE_MAX}] \
        [format "%d bits, worst %s %.1f um from its pin (at most %.0f)" $bits $worst_bit $worst $READ_DISTANCE_MAX]
}
puts "check_placed read regions: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
