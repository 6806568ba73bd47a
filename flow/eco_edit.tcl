source flow/settings.tcl
set clock_tree_built 1

# The start is the routed database of the released layout, the change a list of cells and pin moves
# by name. Every start cell keeps its place: new cells take free sites that filler held.
set RESULTS_DIR $::env(ECO_RESULTS)
read_libraries $CORNERS
read_db $::env(ECO_START_DB)
read_constraints $MODES
set_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $SCAN_FLOP_MAP]
set eco_cells {}
set eco_flops {}
set eco_touched [dict create]
set eco_near [dict create]

source flow/eco_lib.tcl

proc net_of {name} {
    set net [$::block findNet [odb_name $name]]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [odb_name $name]]
    }
    dict set ::eco_touched [$net getName] 1
    return $net
}

proc new_inst {master_name name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name in the libraries"
    }
    set inst [odb::dbInst_create $::block $master [odb_name $name]]
    if {$inst eq "NULL"} {
        error "cell $name exists already"
    }
    return $inst
}

proc connect_pin {inst pin net_name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        dict set ::eco_touched [[$iterm getNet] getName] 1
        $iterm disconnect
    }
    $iterm connect [net_of $net_name]
}

proc near_option {name options} {
    if {[llength $options] == 0} {
        return {}
    }
    if {[llength $options] != 2 || [lindex $options 0] ne "-near"} {
        error "$name: options must be -near CELLS"
    }
    return [lindex $options 1]
}

# change commands
proc reference_flop {name} {
    set ::reference_flop [find_inst $name]
}

proc add_cell {master name pins args} {
    set inst [new_inst $master $name]
    foreach {pin net} $pins {
        connect_pin $inst $pin $net
    }
    lappend ::eco_cells $inst
    dict set ::eco_near [$inst getName] [near_option $name $args]
}

proc add_flop {register data args} {
    set master [lindex $::SCAN_FLOP_MAP 1]
    set inst [new_inst $master "$register\$_DFF_PP0_"]
    connect_pin $inst $::FLOP_DATA_PIN $data
    connect_pin $inst $::FLOP_OUTPUT_PIN $register
    lappend ::eco_cells $inst
    lappend ::eco_flops $inst
    dict set ::eco_near [$inst getName] [near_option $register $args]
}

proc move_pin {name pin net} {
    connect_pin [find_inst $name] $pin $net
}

source $::env(ECO_CHANGE)
if {![info exists reference_flop]} {
    error "the change names no reference flop"
}

# every new cell has its signal inputs driven
foreach inst $eco_cells {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in [list $FLOP_CLOCK_PIN RESET_B $SCAN_DATA_PIN $SCAN_ENABLE_PIN]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ([$net getFirstOutput] eq "NULL" && [$net getBTermCount] == 0)} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is not driven"
        }
    }
}

# A net may not share its name with a cell, which a netlist cannot hold, and no start cell may be
# left without loads.
dict for {name _} $eco_touched {
    if {[$block findInst $name] ne "NULL"} {
        error "net $name has the name of a cell"
    }
    set net [$block findNet $name]
    if {[$net getFirstOutput] ne "NULL" && [sinks $net] == 0 && [$net getBTermCount] == 0} {
        error "[[[$net getFirstOutput] getInst] getName] is left without loads"
    }
}

# Each new cell goes beside the cells named in the change, or else beside those that share its nets.
index_fill
foreach inst $eco_cells {
    set names [dict get $eco_near [$inst getName]]
    if {[llength $names]} {
        place_in_fill $inst [lmap name $names {find_inst $name}]
    } else {
        place_in_fill $inst [connected_cells $inst]
    }
}

proc source_of {net} {
    set key [$net getName]
    if {[info exists ::source_cache($key)]} {
        return $::source_cache($key)
    }
    set path {}
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set bterm [$net get1stBTerm]
            lappend path [expr {$bterm eq "NULL" ? "undriven" : "port:[$bterm getName]"}]
            break
        }
        set inst [$driver getInst]
        set kind [cell_kind [$inst getMaster]]
        if {$kind eq "clock_gate"} {
            lappend path "gate:[$inst getName]"
            set next [$inst findITerm $::FLOP_CLOCK_PIN]
        } elseif {$kind eq "inverter"} {
            lappend path inverter
            set next [input_iterm $inst]
        } elseif {$kind eq "buffer"} {
            set next [input_iterm $inst]
        } else {
            lappend path "cell:[$inst getName]"
            break
        }
        set net [$next getNet]
    }
    set ::source_cache($key) $path
    return $path
}

proc net_center {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [center [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# nets of the reference flop's sources with room for one more load, by pin
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters && $inst ni $eco_flops} {
        lappend flops $inst
    }
}
set spare [dict create]
foreach pin [list $FLOP_CLOCK_PIN RESET_B $SCAN_ENABLE_PIN] {
    set wanted [source_of [[$reference_flop findITerm $pin] getNet]]
    set nets [dict create]
    foreach flop $flops {
        set net [[$flop findITerm $pin] getNet]
        if {$net ne "NULL" && ![dict exists $nets [$net getName]] && [sinks $net] < $CLOCK_FANOUT
                && [source_of $net] eq $wanted} {
            dict set nets [$net getName] [list $net [net_center $net]]
        }
    }
    dict set spare $pin $nets
    puts "$pin: [dict size $nets] nets from [join $wanted { < }] with room for a load"
}

proc take_nearest {pin point {preferred {}}} {
    set nets [dict get $::spare $pin]
    foreach net $preferred {
        if {[dict exists $nets [$net getName]]} {
            set chosen $net
            break
        }
    }
    if {![info exists chosen]} {
        set best {}
        dict for {name entry} $nets {
            set cost [distance $point [lindex $entry 1]]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost [lindex $entry 0]]
            }
        }
        if {![llength $best]} {
            error "no $pin net has room for another load"
        }
        set chosen [lindex $best 1]
    }
    if {[sinks $chosen] + 1 >= $::CLOCK_FANOUT} {
        dict unset nets [$chosen getName]
        dict set ::spare $pin $nets
    }
    return $chosen
}

# scan links
# A new flop is spliced between two neighbours of one chain that are ungated core_clk flops like the
# reference, and neither a synchronizer stage, so that no lockup latch is needed. The nearest such
# link is taken, and the new flop joins the clock leaf of one of the two where it has room.
proc is_sync_stage {name} {
    foreach pattern $::SYNC_FIRST_STAGE_PATTERNS {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return [string match *stage2_q* $name]
}

proc scan_driver {net} {
    set inversions 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        set kind [cell_kind [$inst getMaster]]
        if {$kind eq "inverter"} {
            incr inversions
        } elseif {$kind ne "buffer"} {
            return [expr {$inversions % 2 ? "NULL" : $inst}]
        }
        set net [[input_iterm $inst] getNet]
    }
}

set reference_clock [source_of [[$reference_flop findITerm $FLOP_CLOCK_PIN] getNet]]
set links {}
foreach flop $flops {
    set net [[$flop findITerm $SCAN_DATA_PIN] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set previous [scan_driver $net]
    if {$previous eq "NULL" || [[$previous getMaster] getName] ni $scan_masters || $previous in $eco_flops} {
        continue
    }
    if {[is_sync_stage [$flop getName]] || [is_sync_stage [$previous getName]]} {
        continue
    }
    if {[source_of [[$flop findITerm $FLOP_CLOCK_PIN] getNet]] ne $reference_clock
        || [source_of [[$previous findITerm $FLOP_CLOCK_PIN] getNet]] ne $reference_clock} {
        continue
    }
    lappend links [list $previous $flop]
}
puts "scan links between ungated core_clk flops: [llength $links]"

set used_links [dict create]
foreach flop $eco_flops {
    set point [center $flop]
    set best {}
    foreach link $links {
        lassign $link previous next
        if {[dict exists $used_links [$next getName]]} {
            continue
        }
        set cost [expr {[distance $point [center $previous]] + [distance $point [center $next]]}]
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $previous $next]
        }
    }
    if {![llength $best]} {
        error "no scan link for [$flop getName]"
    }
    lassign $best cost previous next
    dict set used_links [$next getName] 1

    set scan_net [[$next findITerm $SCAN_DATA_PIN] getNet]
    dict set eco_touched [$scan_net getName] 1
    [$next findITerm $SCAN_DATA_PIN] disconnect
    [$flop findITerm $SCAN_DATA_PIN] connect $scan_net
    set output [[$flop findITerm $FLOP_OUTPUT_PIN] getNet]
    [$next findITerm $SCAN_DATA_PIN] connect $output

    set leaves [list [[$next findITerm $FLOP_CLOCK_PIN] getNet] [[$previous findITerm $FLOP_CLOCK_PIN] getNet]]
    foreach pin [list $FLOP_CLOCK_PIN RESET_B $SCAN_ENABLE_PIN] {
        set net [take_nearest $pin $point [expr {$pin eq $FLOP_CLOCK_PIN ? $leaves : {}}]]
        [$flop findITerm $pin] connect $net
        dict set eco_touched [$net getName] 1
    }
    puts [format "scan %-44s after %s, before %s, %.1f um; clock %s" [$flop getName] [$previous getName] \
        [$next getName] [expr {$cost / double($dbu)}] [[[$flop findITerm $FLOP_CLOCK_PIN] getNet] getName]]
}

global_connect

# fanout on every net that the change touched
set over {}
dict for {name _} $eco_touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [sinks $net] > $CLOCK_FANOUT} {
        lappend over "$name ([sinks $net])"
    }
}
if {[llength $over]} {
    error "nets over the fanout limit: [join $over {, }]"
}

# chain list
# Each chain is walked from its scan input through flops, lockup latches, buffers and inverter pairs
# to its scan output, so the list is read from the netlist and not from the change.
lassign $LOCKUP_PINS latch_data latch_gate latch_reset latch_output
proc next_in_chain {net {inversions 0} {depth 0}} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$inversions % 2 == 0 && $master in $::scan_masters && $pin eq $::SCAN_DATA_PIN} {
            return [list flop $inst [[$inst findITerm $::FLOP_OUTPUT_PIN] getNet]]
        }
        if {$inversions % 2 == 0 && $master eq $::LOCKUP_LATCH && $pin eq $::latch_data} {
            return [list lockup $inst [[$inst findITerm $::latch_output] getNet]]
        }
    }
    if {$depth >= 10} {
        return {}
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set kind [cell_kind [$inst getMaster]]
        if {![$iterm isInputSignal] || $kind ni {buffer inverter}} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                set found [next_in_chain [$output getNet] [expr {$inversions + ($kind eq "inverter")}] [expr {$depth + 1}]]
                if {[llength $found]} {
                    return $found
                }
            }
        }
    }
    return {}
}

proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [cell_kind [$inst getMaster]] eq "buffer"} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [reaches_port [$output getNet] $port]} {
                    return 1
                }
            }
        }
    }
    return 0
}

set chain_lines {}
set total_lockups 0
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set net [[$block findBTerm "$SCAN_IN_PORT\[$chain\]"] getNet]
    set port "$SCAN_OUT_PORT\[$chain\]"
    set count 0
    set lockups 0
    set first ""
    set last ""
    while {![reaches_port $net $port]} {
        set step [next_in_chain $net]
        if {![llength $step]} {
            error "chain $chain ends after [$net getName] without reaching $port"
        }
        lassign $step kind inst net
        if {$kind eq "flop"} {
            incr count
            if {$first eq ""} {
                set first [$inst getName]
            }
            set last [$inst getName]
        } else {
            incr lockups
        }
        if {$count > 100000} {
            error "chain $chain does not end"
        }
    }
    incr total_lockups $lockups
    lappend chain_lines [format "chain %d flops %d lockups %d first %s last %s" $chain $count $lockups $first $last]
}
set results $RESULTS_DIR/edit
file mkdir $results
set channel [open $results/$DESIGN_NAME.chains.txt w]
puts $channel [join $chain_lines \n]
puts $channel "lockups $total_lockups"
close $channel
puts [join $chain_lines \n]

# figures and lists for the frozen check
set channel [open $results/$DESIGN_NAME.eco.txt w]
puts $channel "cells_added [llength $eco_cells]"
puts $channel "fill_removed [llength $eco_removed_fill]"
puts $channel "fill_added [llength $eco_added_fill]"
puts $channel "new_cells [lmap inst $eco_cells {$inst getName}]"
puts $channel "removed_fill $eco_removed_fill"
puts $channel "touched_nets [lsort [dict keys $eco_touched]]"
close $channel

check_placement -verbose
save_stage edit
