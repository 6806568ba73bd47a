# Release 1.3's global placement, then each register of the east edge's ports that
# EAST_PIN_REGISTERS names set in front of its own pin, saved again as this flow's global placement
# stage. The drive and DAC ports stand in one column of 64 pins, whose middle faces the delay
# memory, so every wire from one end of the column to the other passes the memory in the 20 um
# between it and the die's edge. The placer had put channel 1's drive registers beside the pins of
# dac0_out and channel 0's DAC registers beside those of drive1_in, so that both sets of wires ran
# through that gap, which global routing overflowed by 18 tracks. Legalization follows in the
# placement stage.
source_released flow/place_global.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] == [$core xMax]} {
        lappend rows [$box yMin]
    }
}
if {![llength $rows]} {
    error "no row reaches the east edge of the core"
}
set rows [lsort -integer $rows]

set moved 0
foreach port $EAST_PIN_REGISTERS {
    set count 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^(.*?)(?:\[\d+\])?$} [$bterm getName] -> base] || $base ne $port} {
            continue
        }
        set net [$bterm getNet]
        if {[$bterm getIoType] eq "INPUT"} {
            set pins [buffered_loads $net]
            set pin_name $FLOP_DATA_PIN
        } else {
            set pins [list [buffered_driver $net]]
            set pin_name $FLOP_OUTPUT_PIN
        }
        set box [$bterm getBBox]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach iterm $pins {
            if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ne $pin_name} {
                continue
            }
            # the row nearest the pin, flush with the core's east edge
            set inst [$iterm getInst]
            set height [[$inst getMaster] getHeight]
            set best [lindex $rows 0]
            foreach y $rows {
                if {abs($y + $height / 2 - $pin_y) < abs($best + $height / 2 - $pin_y)} {
                    set best $y
                }
            }
            $inst setLocation [expr {[$core xMax] - [[$inst getMaster] getWidth]}] $best
            $inst setPlacementStatus PLACED
            incr count
        }
    }
    if {!$count} {
        error "no register at the $port pins"
    }
    puts "place_global pin registers $port $count set in front of their pins"
    incr moved $count
}

save_stage place_global
