source checks/load_layout.tcl

if {![info exists ::env(CLOCK_NETS)] || $::env(CLOCK_NETS) eq ""} {
    error "CLOCK_NETS is not set"
}

# The estimate takes the load of sign-off's extraction, never an own one.
if {![string match "sign-off extraction*" $parasitics]} {
    error "no sign-off extraction of the $cell_corner corner for $layout: $parasitics"
}

set clocks_checked {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 cfg_clk}
set periods {}
foreach clock [all_clocks] {
    dict set periods [get_name $clock] [get_property $clock period]
}
foreach clock $clocks_checked {
    if {![dict exists $periods $clock]} {
        error "no clock $clock in $SDC_FILE"
    }
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set scene [sta::cmd_scene]
set out [open $::env(CLOCK_NETS) w]
puts $out "# corner $corner, layout $layout, $parasitics"

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [get_ports -quiet [$bterm getName]]
        }
    }
    return ""
}

# The clock network is every net whose driver carries one of the clocks, from the clock port
# through buffers, inverters and gates to the sinks' pins.
set found {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set driver [driver_pin $net]
    if {$driver eq ""} {
        continue
    }
    set clocks {}
    foreach clock [get_property $driver clocks] {
        set clock [get_name $clock]
        if {$clock in $clocks_checked && $clock ni $clocks} {
            lappend clocks $clock
        }
    }
    if {![llength $clocks]} {
        continue
    }
    set name [$net getName]
    set capacitance [[get_nets -of_objects $driver] capacitance $scene max]
    set slew [get_property $driver slew_min]
    set period [tcl::mathfunc::min {*}[lmap clock $clocks {dict get $periods $clock}]]
    set cell [expr {[get_property $driver is_port] ? "port" : [get_name [get_property [get_cells -of_objects $driver] liberty_cell]]}]
    puts $out [join [list net $name [join $clocks ,] $period $capacitance $slew [get_full_name $driver] $cell] \t]
    foreach clock $clocks {
        dict incr found $clock
    }

    # narrowest wire on each layer and fewest cuts on each cut layer
    set narrowest {}
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shapes isPatch]} {
                continue
            }
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set cuts 0
                foreach part [$via getBoxes] {
                    if {[[$part getTechLayer] getType] eq "CUT"} {
                        set layer [[$part getTechLayer] getName]
                        incr cuts
                    }
                }
                set size $cuts
                set kind via
            } else {
                set layer [[$shape getTechLayer] getName]
                set size [expr {min([$shape getDX], [$shape getDY]) / $dbu}]
                set kind wire
            }
            if {![dict exists $narrowest $layer] || $size < [lindex [dict get $narrowest $layer] 1]} {
                set x [expr {([$shape xMin] + [$shape xMax]) / 2 / $dbu}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2 / $dbu}]
                dict set narrowest $layer [list $kind $size $x $y]
            }
        }
    }
    dict for {layer entry} $narrowest {
        lassign $entry kind size x y
        puts $out [join [list $kind $name $layer $size [format %.3f $x] [format %.3f $y]] \t]
    }
}
close $out

foreach clock $clocks_checked {
    if {![dict exists $found $clock]} {
        error "no net carries $clock"
    }
}
puts "clock nets written to $::env(CLOCK_NETS): [join [lmap clock $clocks_checked {format "%s %d" $clock [dict get $found $clock]}] {, }]"
