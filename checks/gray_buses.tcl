source checks/load_layout.tcl

set latest_limit 6.0
set spread_limit 1.5

# pointer bits, from the synchronizers' first stages back to their launch flops
set bits {}
set others 0
foreach pattern $SYNC_FIRST_STAGE_PATTERNS {
    foreach data_pin [get_pins -hierarchical $pattern/$FLOP_DATA_PIN] {
        set capture [get_full_name [get_cells -of_objects $data_pin]]
        set starts [get_fanin -to $data_pin -startpoints_only -flat]
        set launch_names [lmap start $starts {get_full_name [get_cells -of_objects $start]}]
        set matched [lmap name $launch_names {
            if {[regexp {^u_lane_rx(\d+)\.(?:write_gray_q\[(\d)\]|write_binary_q\[(3)\])} $name -> lane gray binary]} {
                list $lane write rx_clk$lane core_clk [expr {$gray ne "" ? $gray : $binary}]
            } elseif {[regexp {^u_lane_deskew\.g_lane\[(\d+)\]\.(?:read_gray_q\[(\d)\]|read_binary_q\[(3)\])} $name -> lane gray binary]} {
                list $lane read core_clk rx_clk$lane [expr {$gray ne "" ? $gray : $binary}]
            } else {
                continue
            }
        }]
        if {![llength $matched]} {
            incr others
            continue
        }
        if {[llength $starts] != 1} {
            error "$capture is fed by [llength $starts] start points ([join $launch_names {, }]), not straight from one flop"
        }
        lassign [lindex $matched 0] lane direction from to bit
        set bus [list $lane $direction]
        if {[dict exists $bits $bus $bit]} {
            error "lane $lane $direction pointer bit $bit reaches two first stages"
        }
        dict set bits $bus $bit [list [lindex $starts 0] $data_pin [lindex $launch_names 0] $capture $from $to]
    }
}

if {[dict size $bits] != 8} {
    error "found [dict size $bits] Gray pointer buses, expected 8: [join [dict keys $bits] {, }]"
}
foreach bus [dict keys $bits] {
    set found [lsort -integer [dict keys [dict get $bits $bus]]]
    if {$found ne {0 1 2 3}} {
        error "lane [lindex $bus 0] [lindex $bus 1] pointer has bits $found, expected 0 to 3"
    }
    set synchronizers [lsort -unique [lmap bit $found {
        regsub {\.stage1_q.*$} [lindex [dict get $bits $bus $bit] 3] ""
    }]]
    if {[llength $synchronizers] != 1} {
        error "lane [lindex $bus 0] [lindex $bus 1] pointer is split over [join $synchronizers {, }]"
    }
}

say "Gray pointer buses at the $corner corner ($cell_corner), layout $layout"
say "parasitics: $parasitics, $open_outputs output pins on no net"
say "arrival is clock-to-output plus wire, from the launch flop's clock pin to the first stage,"
say "late as the maximum delay bound counts it and early with the early derates"
say "spread is the latest late arrival less the earliest early arrival of the bus"
say "$others other first stages are not on a Gray bus"
say ""

# the clocks are asynchronous and have no common period
suppress_message STA 1010

set failed 0
set verdicts {}
foreach bus [lsort -index 0 -integer [lsort -index 1 -decreasing [dict keys $bits]]] {
    lassign $bus lane direction
    set latest ""
    set earliest ""
    foreach bit {0 1 2 3} {
        lassign [dict get $bits $bus $bit] clock_pin data_pin launch capture from to

        # The bound ignores clock latency, so its data arrival starts at the launch clock pin.
        set late ""
        foreach edge {-rise_to -fall_to} {
            set ends [find_timing_paths -from $clock_pin $edge $data_pin -path_delay max]
            if {![llength $ends]} {
                error "no path from $launch to $capture"
            }
            set end [lindex $ends 0]
            if {![$end is_path_delay]} {
                error "the path from $launch to $capture has no maximum delay bound"
            }
            set arrival [expr {[$end data_arrival_time] * 1e9}]
            if {$late eq "" || $arrival > $late} {
                set late $arrival
            }
        }

        # Hold is false on the crossing, so the early arrival is read off the pins.
        set clock_early [get_property $clock_pin arrival_min_rise]
        set data_early [get_property $data_pin arrival_min_rise]
        set data_early_fall [get_property $data_pin arrival_min_fall]
        if {$clock_early eq "" || $data_early eq "" || $data_early_fall eq ""} {
            error "no early arrival at $launch or $capture"
        }
        set early [expr {min($data_early, $data_early_fall) - $clock_early}]
        if {$early > $late} {
            error [format "early arrival %.3f ns after the late one %.3f ns on %s" $early $late $capture]
        }

        say [format "lane %d %-5s bit %d  %-52s -> %-56s  late %6.3f  early %6.3f" $lane $direction $bit \
            $launch $capture $late $early]
        if {$latest eq "" || $late > $latest} {
            set latest $late
        }
        if {$earliest eq "" || $early < $earliest} {
            set earliest $early
        }
    }
    set spread [expr {$latest - $earliest}]
    set name "lane $lane $direction pointer ($from -> $to)"
    set misses {}
    if {$latest > $latest_limit} {
        lappend misses [format "latest %.3f ns over %.1f" $latest $latest_limit]
    }
    if {$spread > $spread_limit} {
        lappend misses [format "spread %.3f ns over %.1f" $spread $spread_limit]
    }
    if {!$routed} {
        lappend misses "layout not routed"
    }
    if {[llength $misses]} {
        incr failed
        lappend verdicts [format "%-40s %s  FAIL: %s" $name $corner [join $misses ", "]]
    } else {
        lappend verdicts [format "%-40s %s  PASS: latest %.3f ns, spread %.3f ns" $name $corner $latest $spread]
    }
}

say ""
foreach verdict $verdicts {
    say $verdict
}
if {$failed} {
    say "GRAY BUSES FAIL at the $corner corner: $failed of 8 buses"
    close $report
    exit 1
}
say "GRAY BUSES PASS at the $corner corner"
close $report
