source flow/settings.tcl
load_stage place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc is_buffer {inst} {
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    return [expr {[llength $cell] && [get_property [lindex $cell 0] is_buffer]}]
}

# the net above a chain of buffers
proc buffered_root {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL" && [is_buffer [$driver getInst]]} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# the nets below a net through buffers, itself included
proc buffered_tree {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets {*}[buffered_tree [$output getNet]]
                }
            }
        }
    }
    return $nets
}

# clock domain root of a register, as the scan stitching finds it
proc clock_root {net} {
    for {set level 0} {$level < 32} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master in $::CLOCK_GATE_MASTERS} {
            set net [[$inst findITerm $::CLOCK_GATE_CLOCK_PIN] getNet]
        } elseif {[is_buffer $inst]} {
            set net [[$inst findITerm $::CLOCK_BUFFER_INPUT_PIN] getNet]
        } else {
            return [$inst getName]
        }
    }
    error "no clock root within 32 levels above [$net getName]"
}

# domains
# A domain's reset is the net, above its buffers, that most of its registers take. It must lie
# a few gates behind the domain's reset synchronizer, whose second stage's output is gated with
# test_mode and may be inverted on the way.
# Registers without a reset have their reset pin on a tie cell, through buffers or inverters.
proc tied {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
            return 1
        }
        set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
        if {![llength $cell] || !([get_property [lindex $cell 0] is_buffer] || [get_property [lindex $cell 0] is_inverter])} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

proc reset_votes {} {
    set votes {}
    foreach inst [[ord::get_db_block] getInsts] {
        set reset [$inst findITerm RESET_B]
        set clock [$inst findITerm $::FLOP_CLOCK_PIN]
        if {$reset eq "NULL" || $clock eq "NULL" || [$reset getNet] eq "NULL" || [$clock getNet] eq "NULL"
                || [string match *_reset_sync.* [$inst getName]]} {
            continue
        }
        if {![tied [$reset getNet]]} {
            dict incr votes [list [clock_root [$clock getNet]] [[buffered_root [$reset getNet]] getName]]
        }
    }
    return $votes
}

proc reached_from {net depth} {
    set seen [dict create [$net getName] 1]
    set front [list $net]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [$inst findITerm $::FLOP_CLOCK_PIN] ne "NULL"} {
                    continue
                }
                foreach output [$inst getITerms] {
                    set reached [$output getNet]
                    if {[$output isOutputSignal] && $reached ne "NULL" && ![dict exists $seen [$reached getName]]} {
                        dict set seen [$reached getName] 1
                        lappend next $reached
                    }
                }
            }
        }
        set front $next
    }
    return [dict keys $seen]
}

set votes [reset_votes]
set domains {}
foreach {domain clock_mux reset_sync} $SPARE_DOMAINS {
    set mux [$block findInst $clock_mux]
    if {$mux eq "NULL"} {
        error "no clock mux $clock_mux for spare domain $domain"
    }
    set clock_net [[$mux findITerm $SPARE_CLOCK_MUX_OUTPUT] getNet]
    set stage [$block findInst "$reset_sync.stage2_q\$_DFF_PN0_"]
    if {$stage eq "NULL"} {
        error "no second stage in $reset_sync for spare domain $domain"
    }
    set reached [reached_from [[$stage findITerm $FLOP_OUTPUT_PIN] getNet] $SPARE_RESET_DEPTH]
    set reset_name ""
    set most 0
    set others 0
    dict for {key count} $votes {
        if {[lindex $key 0] ne $clock_mux} {
            continue
        }
        if {[lindex $key 1] ni $reached} {
            incr others $count
        } elseif {$count > $most} {
            set reset_name [lindex $key 1]
            set most $count
        }
    }
    if {$reset_name eq ""} {
        error "no reset from $reset_sync found for spare domain $domain"
    }
    # the core's memory side takes a reset of its own, which spare flops do not take
    if {$others} {
        puts "spares domain $domain: $others registers take a reset that does not come from $reset_sync.stage2_q"
    }
    set reset_net [$block findNet $reset_name]
    dict set domains $domain [list $clock_net [buffered_tree $reset_net] $clock_mux]
    puts "spares domain $domain clock [$clock_net getName] reset $reset_name, taken by $most registers"
}

# group places
# The array between the memory rows gets a grid of groups. A grid point on a macro or its halo gets
# a group on each side of the macro, north and south, just outside the halo.
set core [$block getCoreArea]
set south [$core yMin]
set north [$core yMax]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set box [$inst getBBox]
        if {[$box yMin] == [$core yMin]} {
            set south [expr {max($south, [$box yMax])}]
        } elseif {[$box yMax] == [$core yMax]} {
            set north [expr {min($north, [$box yMin])}]
        }
    }
}
set halo [expr {round($MACRO_PLACE_HALO * $dbu)}]
set south [expr {$south + $halo}]
set north [expr {$north - $halo}]
lassign $SPARE_GRID columns rows
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set pitch_y [expr {($north - $south) / double($rows)}]
set margin [expr {round($SPARE_MACRO_MARGIN * $dbu)}]
set groups {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
        set y [expr {round($south + ($row + 0.5) * $pitch_y)}]
        set covered ""
        foreach macro $macros {
            set box [$macro getBBox]
            if {$x >= [$box xMin] - $halo && $x <= [$box xMax] + $halo
                && $y >= [$box yMin] - $halo && $y <= [$box yMax] + $halo} {
                set covered $box
            }
        }
        if {$covered eq ""} {
            lappend groups [list spare_${column}_$row array $x $y]
        } else {
            lappend groups [list spare_${column}_${row}n array $x [expr {[$covered yMax] + $halo + $margin}]]
            lappend groups [list spare_${column}_${row}s array $x [expr {[$covered yMin] - $halo - $margin}]]
        }
    }
}

# Strip groups stand at the median of their registers.
foreach {name domain pattern} $SPARE_STRIPS {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lassign [center $inst] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        error "no registers match $pattern for spare group $name"
    }
    set middle [expr {[llength $xs] / 2}]
    lappend groups [list spare_$name $domain [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

# cells
# Every existing instance is locked while the groups are legalized, so that only spares move.
set statuses {}
foreach inst [$block getInsts] {
    lappend statuses $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set spares {}
foreach group $groups {
    lassign $group prefix domain x y
    foreach {kind master count} $SPARE_CELLS {
        set cell [$db findMaster $master]
        if {$cell eq "NULL"} {
            error "no cell $master in the libraries"
        }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $cell "${prefix}_$kind$index"]
            if {$inst eq "NULL"} {
                error "instance ${prefix}_$kind$index exists already"
            }
            $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
            $inst setPlacementStatus PLACED
            lappend spares $inst
        }
    }
}
global_connect
detailed_placement -max_displacement $SPARE_MAX_DISPLACEMENT
foreach {inst status} $statuses {
    $inst setPlacementStatus $status
}
foreach inst $spares {
    $inst setPlacementStatus FIRM
}
check_placement -verbose

# connections
# Spare flops take the domain's clock ahead of every gate, its reset and the scan enable of the
# nearest scan flop. The data input and every gate input are tied, and gate outputs stay open.
set scan_masters [dict values $SCAN_FLOP_MAP]
set scan_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters && ![string match spare_* [$inst getName]]} {
        lappend scan_flops $inst
    }
}

proc nearest {items x y} {
    set best ""
    set best_distance 0
    foreach item $items {
        lassign [center [lindex $item 0]] item_x item_y
        set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $item
            set best_distance $distance
        }
    }
    return $best
}

proc first_stage {flop} {
    foreach pattern $::SYNC_FIRST_STAGE_PATTERNS {
        if {[string match $pattern [$flop getName]]} {
            return 1
        }
    }
    return 0
}

# A spare flop joins a chain after the nearest flop of its domain whose scan successor is a flop
# of the same domain, so that no lockup latch is needed and no synchronizer stage gains a load.
proc chain_position {flop domain_root} {
    global scan_flops
    lassign [center $flop] x y
    set candidates {}
    foreach candidate $scan_flops {
        if {[first_stage $candidate]} {
            continue
        }
        set clock [[$candidate findITerm $::FLOP_CLOCK_PIN] getNet]
        if {$clock eq "NULL" || [clock_root $clock] ne $domain_root} {
            continue
        }
        set output [[$candidate findITerm $::FLOP_OUTPUT_PIN] getNet]
        if {$output eq "NULL"} {
            continue
        }
        foreach iterm [$output getITerms] {
            set next [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq $::SCAN_DATA_PIN && [[$next getMaster] getName] in [dict values $::SCAN_FLOP_MAP]
                && [clock_root [[$next findITerm $::FLOP_CLOCK_PIN] getNet]] eq $domain_root} {
                lappend candidates [list $candidate $iterm]
            }
        }
    }
    set best [nearest $candidates $x $y]
    if {$best eq ""} {
        error "no chain position in domain $domain_root for [$flop getName]"
    }
    return $best
}

# nets below the fanout limit, with their drivers, or every net where none is
proc room {nets} {
    set free {}
    set all {}
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lappend all [list [$driver getInst] $net]
        if {[load_count $net] < $::CLOCK_FANOUT} {
            lappend free [list [$driver getInst] $net]
        }
    }
    return [expr {[llength $free] ? $free : $all}]
}

set enable_nets [lsort -unique [lmap flop $scan_flops {[$flop findITerm $SCAN_ENABLE_PIN] getNet}]]
set reset_links {}
set chain_links {}
foreach group $groups {
    lassign $group prefix domain
    lassign [dict get $domains $domain] clock_net reset_nets clock_mux
    set members [lmap inst $spares {expr {[string match ${prefix}_* [$inst getName]] ? $inst : [continue]}}]
    set ties [dict create]
    foreach {value kind} {1 tiehi 0 tielo} {
        set nets {}
        foreach inst $members {
            if {[string match ${prefix}_$kind* [$inst getName]]} {
                set net [odb::dbNet_create $block "[$inst getName]_net"]
                [$inst findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
                lappend nets $net
            }
        }
        dict set ties $value $nets
    }
    set used {0 0}
    foreach inst $members {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {$master in {sg13g2_tiehi sg13g2_tielo}} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {$master eq $SPARE_FLOP} {
                switch $pin {
                    CLK {
                        $iterm connect $clock_net
                        continue
                    }
                    RESET_B {
                        set net [lindex [nearest [room $reset_nets] {*}[center $inst]] 1]
                        $iterm connect $net
                        lappend reset_links "$name [$net getName]"
                        continue
                    }
                    SCE {
                        set net [lindex [nearest [room $enable_nets] {*}[center $inst]] 1]
                        $iterm connect $net
                        continue
                    }
                    SCD {
                        continue
                    }
                }
            }
            set value [dict get $SPARE_TIE_VALUES $master]
            set nets [dict get $ties $value]
            set count [lindex $used $value]
            set net [lindex $nets [expr {$count / $SPARE_TIE_FANOUT}]]
            if {$net eq ""} {
                error "group $prefix has too few tie cells for its inputs tied to $value"
            }
            $iterm connect $net
            lset used $value [expr {$count + 1}]
        }
    }
}

# Flops are stitched once all are placed, so that none is taken as a chain position.
foreach inst $spares {
    if {[[$inst getMaster] getName] ne $SPARE_FLOP} {
        $inst setDoNotTouch 1
        continue
    }
    set domain_root [clock_root [[$inst findITerm $FLOP_CLOCK_PIN] getNet]]
    lassign [chain_position $inst $domain_root] previous successor
    set chain_net [[$previous findITerm $FLOP_OUTPUT_PIN] getNet]
    $successor disconnect
    [$inst findITerm $SCAN_DATA_PIN] connect $chain_net
    set net [odb::dbNet_create $block "[$inst getName]_q"]
    [$inst findITerm $FLOP_OUTPUT_PIN] connect $net
    $successor connect $net
    lassign [center $inst] x y
    lassign [center $previous] previous_x previous_y
    lappend chain_links [format "%-22s %7.1f um after %s" [$inst getName] \
        [expr {(abs($x - $previous_x) + abs($y - $previous_y)) / double($dbu)}] [$previous getName]]
}
global_connect

# reports
file mkdir $RESULTS_DIR/spares
set channel [open $RESULTS_DIR/spares/$DESIGN_NAME.spares.txt w]
puts $channel [format "%-16s %-7s %9s %9s %9s %9s" group domain target_x target_y center_x center_y]
foreach group $groups {
    lassign $group prefix domain x y
    set xs {}
    set ys {}
    foreach inst $spares {
        if {[string match ${prefix}_* [$inst getName]]} {
            lassign [center $inst] cx cy
            lappend xs $cx
            lappend ys $cy
        }
    }
    puts $channel [format "%-16s %-7s %9.1f %9.1f %9.1f %9.1f" $prefix $domain [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] \
        [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]]
}
puts $channel ""
puts $channel [join $reset_links "\n"]
puts $channel ""
puts $channel [join $chain_links "\n"]
close $channel
puts "spares: [llength $groups] groups, [llength $spares] cells"

# chains
# Each chain is walked again from its scan input through buffers, flops and lockup latches, and
# its list replaces the one from scan stitching.
proc is_inverter {inst} {
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    return [expr {[llength $cell] && [get_property [lindex $cell 0] is_inverter]}]
}

# Repair may have put buffers or inverter pairs between two links.
proc chain_successor {net {inversions 0}} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match "$::SCAN_OUT_PORT\\\[*" [$bterm getName]] && $inversions % 2 == 0} {
            lappend found [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$master in [dict values $::SCAN_FLOP_MAP] && $pin eq $::SCAN_DATA_PIN && $inversions % 2 == 0} {
            lappend found [list flop $inst]
        } elseif {$master eq $::LOCKUP_LATCH && $pin eq [lindex $::LOCKUP_PINS 0] && $inversions % 2 == 0} {
            lappend found [list latch $inst]
        } elseif {[is_buffer $inst] || [is_inverter $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[chain_successor [$output getNet] [expr {$inversions + [is_inverter $inst]}]]
                }
            }
        }
    }
    return $found
}

set channel [open $RESULTS_DIR/spares/$DESIGN_NAME.chains.txt w]
set chain_total 0
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set net [[$block findBTerm "$SCAN_IN_PORT\[$chain\]"] getNet]
    set flops {}
    set lockups 0
    while {1} {
        set next [chain_successor $net]
        if {[llength $next] != 1} {
            error "chain $chain branches or ends after [llength $flops] flops at net [$net getName]"
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            if {[$object getName] ne "$SCAN_OUT_PORT\[$chain\]"} {
                error "chain $chain ends at port [$object getName]"
            }
            break
        }
        if {$kind eq "flop"} {
            lappend flops [$object getName]
        } else {
            incr lockups
        }
        set net [[$object findITerm [expr {$kind eq "flop" ? $FLOP_OUTPUT_PIN : [lindex $LOCKUP_PINS 3]}]] getNet]
    }
    incr chain_total [llength $flops]
    puts $channel [format "chain %d flops %d lockups %d first %s last %s" $chain [llength $flops] $lockups \
        [lindex $flops 0] [lindex $flops end]]
}
puts $channel "spare_flops [llength [lmap inst $spares {expr {[[$inst getMaster] getName] eq $SPARE_FLOP ? $inst : [continue]}}]]"
close $channel
puts "spares: $chain_total flops in $SCAN_CHAINS chains"

report_design_area > $RESULTS_DIR/spares/$DESIGN_NAME.area.txt
save_stage spares
write_def $RESULTS_DIR/spares/$DESIGN_NAME.def
