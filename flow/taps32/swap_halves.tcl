# A bad input for the floorplan check: memories 3 and 4 change places, each keeping its orientation,
# so that the north half's memory stands in the south half.
source flow/settings.tcl
read_libraries
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set memory3 [$block findInst {u_tap_interp.g_memory[3].u_tap_mem.u_ram}]
set memory4 [$block findInst {u_tap_interp.g_memory[4].u_tap_mem.u_ram}]
if {$memory3 eq "NULL" || $memory4 eq "NULL"} {
    error "memories 3 and 4 not found"
}
set place3 [[$memory3 getBBox] yMin]
set place4 [[$memory4 getBBox] yMin]
foreach {inst y} [list $memory3 $place4 $memory4 $place3] {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x old_y
    $inst setLocation $x [expr {$old_y + $y - [[$inst getBBox] yMin]}]
    $inst setPlacementStatus FIRM
}
write_db $::env(FAULT_DB)
puts "swap_halves memory 3 at [expr {[[$memory3 getBBox] yMin] / 1000.0}], memory 4 at [expr {[[$memory4 getBBox] yMin] / 1000.0}] um"
