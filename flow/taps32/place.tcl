# Release 1.3's placement, then a buffer at the pin of each port whose net reaches a cell more than
# PORT_WIRE_LIMIT from its pin, saved again as this flow's placement stage. Electrical repair takes
# out the port buffer of a net with many loads and buffers the loads where they stand, which left
# tm_ramp[7]'s pin with 885 um of wire to its first cell. The timing model gives that wire as a
# lumped pin capacitance, and its setup and hold on that pin came out 11 to 15 ps off flat timing.
source_released flow/place.tcl

# scan enable of the clock gates
# Scan stitching hung each clock gate's test pin on the leaf of the scan enable tree nearest the
# gate's place after global placement. Placement then sets each gate at the median of its registers
# and gives a copy to each cluster of them, on the same leaf, so that the leaf of fir_sum's first
# sum gate reached six gates across the die and its slew missed the limit. A gate farther than
# SCAN_ENABLE_GATE_REACH from the buffer of its leaf takes the leaf whose buffer stands nearest it.
# Setup repair rebuffers the tree with inverter pairs, so a leaf buffer can stand behind one
# inverter of a pair and carry the enable inverted. Only a leaf that reaches the scan_en port
# through buffers and an even count of inverters is taken.
proc scan_enable_true {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq "scan_en"} {
                    return [expr {!$inverted}]
                }
            }
            return 0
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        if {[llength $inputs] != 1} {
            return 0
        }
        if {[string match *_inv_* [[$driver getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set net [lindex $inputs 0]
    }
    return 0
}

set block [ord::get_db_block]
set leaves {}
set skipped 0
foreach inst [$block getInsts] {
    if {[string match scan_enable_buffer_* [$inst getName]]} {
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                if {![scan_enable_true [$iterm getNet]]} {
                    incr skipped
                    continue
                }
                lappend leaves [list [$iterm getNet] [expr {([$box xMin] + [$box xMax]) / 2}] \
                    [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
}
if {![llength $leaves]} {
    error "no scan enable buffer found"
}
puts "place clock gate test pins: [llength $leaves] scan enable leaves, $skipped inverted ones left out"
set reach [expr {round($SCAN_ENABLE_GATE_REACH * [$block getDbUnitsPerMicron])}]
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $CLOCK_GATE_MASTERS} {
        continue
    }
    set pin [$inst findITerm $CLOCK_GATE_TEST_PIN]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set distance 0
    set current -1
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$net eq [$pin getNet]} {
            set current $d
        }
        if {$best eq "" || $d < $distance} {
            set best $net
            set distance $d
        }
    }
    if {$current >= 0 && $current <= $reach} {
        continue
    }
    if {[$pin getNet] ne $best} {
        $pin disconnect
        $pin connect $best
        incr moved
    }
}
puts "place clock gate test pins: $moved moved to the scan enable leaf nearest them"

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set limit [expr {round($PORT_WIRE_LIMIT * $dbu)}]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set inserted {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach 0
    foreach iterm [$net getITerms] {
        set cell [[$iterm getInst] getBBox]
        set reach [expr {max($reach, abs(([$cell xMin] + [$cell xMax]) / 2 - $x) + abs(([$cell yMin] + [$cell yMax]) / 2 - $y))}]
    }
    if {$reach <= $limit} {
        continue
    }
    # just inside the core, in front of the pin
    set inside_x [expr {min(max($x, [$core xMin]), [$core xMax]) / double($dbu)}]
    set inside_y [expr {min(max($y, [$core yMin]), [$core yMax]) / double($dbu)}]
    set name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [insert_buffer -buffer_cell $PORT_BUFFER -net [get_nets [$net getName]] \
        -location [list $inside_x $inside_y] -buffer_name pin_buffer_$name -net_name pin_net_$name]
    lappend inserted [get_full_name $buffer]
    puts [format "place pin buffer %s, farthest cell %.1f um from the pin" [$bterm getName] [expr {$reach / double($dbu)}]]
}
if {[llength $inserted]} {
    set_dont_touch [get_cells $inserted]
    detailed_placement -max_displacement $DETAIL_PLACEMENT_DISPLACEMENT
    check_placement -verbose
}
puts "place pin buffers: [llength $inserted]"
save_stage place
write_def $RESULTS_DIR/place/$DESIGN_NAME.def
