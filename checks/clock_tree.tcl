source checks/load_layout.tcl

# skew and insertion limits, in ns
set limits {
    core_clk {skew 0.6 insertion 2.7}
    rx_clk0 {skew 0.5 insertion 2.7}
    rx_clk1 {skew 0.5 insertion 2.7}
    rx_clk2 {skew 0.5 insertion 2.7}
    rx_clk3 {skew 0.5 insertion 2.7}
    cfg_clk {}
}

# clock pins of every cell
set clock_ports {}
foreach cell [get_lib_cells */*] {
    set ports {}
    foreach port [get_lib_pins -of_objects $cell] {
        if {[get_property $port direction] eq "input" && [get_property $port is_clock]} {
            lappend ports [get_property $port name]
        }
    }
    dict set clock_ports [get_name $cell] $ports
}

proc sink_kind {master} {
    if {[$master isBlock]} {
        return memory
    }
    set name [$master getName]
    if {$name in $::CLOCK_GATE_MASTERS} {
        return gate
    }
    if {[string match sg13g2_dl\[hl\]* $name]} {
        return latch
    }
    return flop
}

# sinks by clock
# Skew is taken over the leaf sinks, the clock pins of flops, latches and memories. A clock gate's
# own clock pin feeds the subtree below it, whose flops are counted, so it is reported but takes no
# part in the skew.
set sinks {}
set memory_pins 0
set memory_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $MEMORY_MASTERS} {
        incr memory_count
    }
    if {![dict exists $clock_ports [$master getName]]} {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                error "no timing view of [$master getName] ([$inst getName])"
            }
        }
        continue
    }
    foreach port [dict get $clock_ports [$master getName]] {
        set pin [get_pins -quiet "[$inst getName]/$port"]
        if {$pin eq ""} {
            error "pin [$inst getName]/$port not found"
        }
        set clocks [get_property $pin clocks]
        if {[$master isBlock] && [llength $clocks]} {
            incr memory_pins
        }
        foreach clock $clocks {
            dict lappend sinks [get_name $clock] [list $pin [sink_kind $master]]
        }
    }
}

if {$memory_pins != $memory_count} {
    error "$memory_pins memory clock pins are clocked, of $memory_count memories"
}

say "clock tree at the $corner corner ($cell_corner), layout $layout"
say "parasitics: $parasitics, $open_outputs output pins on no net"
say "arrivals are late, with the constraints' derates, from the clock pin to each sink"
say ""
say [format "%-9s %6s %6s %6s %5s %7s  %8s %8s %8s  %10s %15s" clock sinks flops latches gates memories \
    earliest latest skew skew_limit insertion_limit]

set failing {}
set results {}
set spans {}
foreach clock [dict keys $limits] {
    if {![dict exists $sinks $clock]} {
        error "clock $clock reaches no sink"
    }
    set source [lindex [[get_clocks $clock] sources] 0]
    set start [get_property $source arrival_max_rise]
    if {$start eq ""} {
        error "no arrival at clock pin $clock"
    }
    set counts {flop 0 latch 0 gate 0 memory 0}
    set earliest ""
    set latest ""
    foreach sink [dict get $sinks $clock] {
        lassign $sink pin kind
        dict incr counts $kind
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} {
            error "no arrival of $clock at [get_full_name $pin]"
        }
        set insertion [expr {$arrival - $start}]
        if {![dict exists $spans $clock $kind]} {
            dict set spans $clock $kind [list $insertion $insertion]
        }
        lassign [dict get $spans $clock $kind] low high
        dict set spans $clock $kind [list [expr {min($low, $insertion)}] [expr {max($high, $insertion)}]]
        if {$kind eq "gate"} {
            continue
        }
        if {$earliest eq "" || $insertion < $earliest} {
            set earliest $insertion
            set earliest_pin [get_full_name $pin]
        }
        if {$latest eq "" || $insertion > $latest} {
            set latest $insertion
            set latest_pin [get_full_name $pin]
        }
    }
    set skew [expr {$latest - $earliest}]
    set count [llength [dict get $sinks $clock]]

    set skew_limit [expr {[dict exists $limits $clock skew] ? [dict get $limits $clock skew] : ""}]
    set insertion_limit [expr {[dict exists $limits $clock insertion] ? [dict get $limits $clock insertion] : ""}]
    say [format "%-9s %6d %6d %6d %5d %7d  %8.3f %8.3f %8.3f  %10s %15s" $clock $count \
        [dict get $counts flop] [dict get $counts latch] [dict get $counts gate] [dict get $counts memory] \
        $earliest $latest $skew $skew_limit $insertion_limit]
    lappend results [list $clock $skew $latest $skew_limit $insertion_limit $earliest_pin $latest_pin]
}

say ""
say "insertion by kind of sink, earliest to latest"
foreach result $results {
    lassign $result clock skew latest skew_limit insertion_limit earliest_pin latest_pin
    set line [format "  %-9s" $clock]
    foreach kind {flop latch gate memory} {
        if {[dict exists $spans $clock $kind]} {
            append line [format "  %s %.3f to %.3f" $kind {*}[dict get $spans $clock $kind]]
        }
    }
    say $line
}
say ""
foreach result $results {
    lassign $result clock skew latest skew_limit insertion_limit earliest_pin latest_pin
    say "  $clock earliest $earliest_pin"
    say "  $clock latest   $latest_pin"
}
say ""

# leaves
# A leaf is a net that drives sinks. Each leaf takes at most the fanout limit, spare flops included.
say [format "%-9s %6s %8s %9s %6s %6s" clock leaves sinks per_leaf most spares]
set full_leaves {}
foreach clock [dict keys $limits] {
    set leaves {}
    set spares 0
    foreach sink [dict get $sinks $clock] {
        lassign $sink pin kind
        if {$kind eq "gate"} {
            continue
        }
        set net [get_nets -of_objects $pin]
        dict set leaves [get_full_name $net] 1
        if {[string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
            incr spares
        }
    }
    set most 0
    set total 0
    foreach leaf [dict keys $leaves] {
        set loads [llength [get_pins -of_objects [get_nets $leaf] -filter "direction == input"]]
        set most [expr {max($most, $loads)}]
        incr total $loads
    }
    say [format "%-9s %6d %8d %9.2f %6d %6d" $clock [dict size $leaves] $total \
        [expr {double($total) / max(1, [dict size $leaves])}] $most $spares]
    if {$most > $CLOCK_FANOUT} {
        lappend full_leaves $clock
    }
}
say ""
foreach result $results {
    lassign $result clock skew latest skew_limit insertion_limit
    if {[lsearch -exact $full_leaves $clock] >= 0} {
        lappend failing $clock
        say [format "%-9s %s  FAIL: a leaf with more than %d loads" $clock $corner $CLOCK_FANOUT]
        continue
    }
    if {$skew_limit eq ""} {
        say [format "%-9s %s  NO LIMIT: skew %.3f ns, insertion %.3f ns, reported only" $clock $corner $skew $latest]
        continue
    }
    set misses {}
    if {$skew > $skew_limit} {
        lappend misses [format "skew %.3f ns over %.1f" $skew $skew_limit]
    }
    if {$latest > $insertion_limit} {
        lappend misses [format "insertion %.3f ns over %.1f" $latest $insertion_limit]
    }
    if {!$routed} {
        lappend misses "layout not routed"
    }
    if {[llength $misses]} {
        lappend failing $clock
        say [format "%-9s %s  FAIL: %s" $clock $corner [join $misses ", "]]
    } else {
        say [format "%-9s %s  PASS: skew %.3f ns, insertion %.3f ns" $clock $corner $skew $latest]
    }
}
if {[llength $failing]} {
    say "CLOCK TREE FAIL at the $corner corner: [join $failing {, }]"
    close $report
    exit 1
}
say "CLOCK TREE PASS at the $corner corner"
close $report
