source flow/settings.tcl

# targets of release 3.0
# Release 1.4's die and core take the place of the 46% starting utilization, which is reported.
set TARGET_DIE_SIZE {1920.96 1220.94}
set TARGET_ASPECT_MAX 1.6
set TARGET_CORE_SIZE {1880.64 1175.58}
set TARGET_TAP_MEMORIES 8
set TARGET_CORRIDOR_MIN 60
set TARGET_PAIR_SPACING 10
set TARGET_CHAINS 8
set TARGET_SIGNAL_LAYERS {Metal1 Metal2 Metal3 Metal4 Metal5}
set TARGET_GRID_LAYERS {Metal1 Metal4 Metal5 TopMetal1}
set TARGET_SUPPLY_PIN_LAYER TopMetal1

# where each port stands: pattern on the name without its bit, side, and span along the edge
set PIN_RULES {
    rx_*        west  {}
    drive*_in   east  {}
    dac*_out    east  {}
    tm_*        east  {}
    cfg_*       north memories_0_1
    reg_*       north memories_0_1
    core_clk    north north_corridor
    core_rst_n  north north_corridor
    mon_in      north north_corridor
    mon_out     south south_corridor
    test_*      south {}
    scan_*      south {}
}

proc outside {items allowed} {
    return [lmap item $items {expr {$item in $allowed ? [continue] : $item}}]
}

set passed 0
set failed 0
proc check {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "pass  $name  $detail"
    } else {
        incr ::failed
        puts "FAIL  $name  $detail"
    }
}

if {![info exists ::env(CHECK_DB)]} {
    error "CHECK_DB names no database"
}
set figures_file $RESULTS_DIR/floorplan/$DESIGN_NAME.figures
foreach input [list $::env(CHECK_DB) $figures_file] {
    if {![file readable $input]} {
        error "missing input $input"
    }
}
read_libraries
read_db $::env(CHECK_DB)

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# flow settings
check settings.utilization [expr {$CORE_UTILIZATION eq ""}] "none, the core is fixed"
check settings.aspect [expr {$CORE_ASPECT_RATIO <= $TARGET_ASPECT_MAX}] $CORE_ASPECT_RATIO
check settings.corridor [expr {$MIN_CORRIDOR_WIDTH >= $TARGET_CORRIDOR_MIN}] "$MIN_CORRIDOR_WIDTH um"
check settings.pair_spacing [expr {$MACRO_PAIR_SPACING >= $TARGET_PAIR_SPACING}] "$MACRO_PAIR_SPACING um"
check settings.halo [expr {$MACRO_PLACE_HALO > 0}] "$MACRO_PLACE_HALO um"
check settings.chains [expr {$SCAN_CHAINS == $TARGET_CHAINS}] $SCAN_CHAINS
check settings.routing_layers [expr {$MIN_ROUTING_LAYER in $TARGET_SIGNAL_LAYERS
    && $MAX_ROUTING_LAYER eq [lindex $TARGET_SIGNAL_LAYERS end]}] "$MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER"
set pin_layers [concat $IO_PLACER_H $IO_PLACER_V]
check settings.pin_layers [expr {![llength [outside $pin_layers $TARGET_SIGNAL_LAYERS]]}] $pin_layers
set grid_layers [list $RAIL_LAYER $STRAP_H_LAYER $STRAP_V_LAYER]
check settings.grid_layers [expr {![llength [outside $grid_layers $TARGET_GRID_LAYERS]]}] $grid_layers

# floorplan figures
set channel [open $figures_file r]
set figures [dict create]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} {
        dict set figures {*}$line
    } elseif {[string trim $line] ne ""} {
        error "unreadable line in $figures_file: $line"
    }
}
close $channel
foreach name {utilization_pct aspect_ratio corridor_um core_width_um core_height_um die_width_um die_height_um} {
    if {![dict exists $figures $name]} {
        error "$figures_file has no $name"
    }
}
set utilization [dict get $figures utilization_pct]
check floorplan.start [string is double -strict $utilization] "$utilization % of the core after the floorplan"
check floorplan.aspect [expr {[dict get $figures aspect_ratio] <= $TARGET_ASPECT_MAX}] [dict get $figures aspect_ratio]

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set core_width [um [expr {$core_x1 - $core_x0}]]
set core_height [um [expr {$core_y1 - $core_y0}]]
check core.size [expr {abs($core_width - [dict get $figures core_width_um]) < 0.01
    && abs($core_height - [dict get $figures core_height_um]) < 0.01}] \
    [format "%.2f x %.2f um" $core_width $core_height]
check core.release_1_4 [expr {abs($core_width - [lindex $TARGET_CORE_SIZE 0]) < 0.005
    && abs($core_height - [lindex $TARGET_CORE_SIZE 1]) < 0.005}] [format "%.2f x %.2f um" $core_width $core_height]
set die [$block getDieArea]
set die_width [um [expr {[$die xMax] - [$die xMin]}]]
set die_height [um [expr {[$die yMax] - [$die yMin]}]]
check die.release_1_4 [expr {[$die xMin] == 0 && [$die yMin] == 0
    && abs($die_width - [lindex $TARGET_DIE_SIZE 0]) < 0.005 && abs($die_height - [lindex $TARGET_DIE_SIZE 1]) < 0.005
    && abs($die_width - [dict get $figures die_width_um]) < 0.01 && abs($die_height - [dict get $figures die_height_um]) < 0.01}] \
    [format "%.2f x %.2f um" $die_width $die_height]
check core.aspect [expr {$core_width / $core_height <= $TARGET_ASPECT_MAX}] [format %.4f [expr {$core_width / $core_height}]]

# memories
set grid [$tech getManufacturingGrid]
set taps {}
set delays {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    lappend macros $inst
    if {[$master getName] eq $TAP_MEMORY_MASTER && [regexp {(\d+)} [$inst getName] -> index]} {
        lappend taps [list $index $inst]
    } elseif {[$master getName] eq $DELAY_MEMORY_MASTER} {
        lappend delays $inst
    }
}
set taps [lmap entry [lsort -integer -index 0 $taps] {lindex $entry 1}]
check macros.count [expr {[llength $taps] == $TARGET_TAP_MEMORIES && [llength $delays] == 1
    && [llength $macros] == $TARGET_TAP_MEMORIES + 1}] "[llength $taps] tap, [llength $delays] delay, [llength $macros] in all"
if {[llength $taps] != $TARGET_TAP_MEMORIES || [llength $delays] != 1} {
    error "the memories cannot be checked further"
}

foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    check macro.fixed.$name [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
    set on_grid 1
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {$value % $grid} {
            set on_grid 0
        }
    }
    check macro.grid.$name $on_grid "([um [$box xMin]], [um [$box yMin]])"
    check macro.inside.$name [expr {[$box xMin] >= $core_x0 && [$box yMin] >= $core_y0
        && [$box xMax] <= $core_x1 && [$box yMax] <= $core_y1}] "inside the core"
    foreach other $macros {
        if {$other ne $inst && [$other getName] > $name} {
            set other_box [$other getBBox]
            set apart [expr {[$box xMax] <= [$other_box xMin] || [$other_box xMax] <= [$box xMin]
                || [$box yMax] <= [$other_box yMin] || [$other_box yMax] <= [$box yMin]}]
            check macro.overlap.$name.[$other getName] $apart "apart"
        }
    }
}

lassign $taps memory0 memory1 memory2 memory3 memory4 memory5 memory6 memory7
proc edge {inst side} {
    set box [$inst getBBox]
    return [$box $side]
}
foreach inst [list $memory0 $memory1 $memory2] {
    check row.north.[$inst getName] [expr {[$inst getOrient] eq "R0" && [edge $inst yMax] == $core_y1}] \
        "[$inst getOrient], top at [um [edge $inst yMax]]"
}
foreach inst [list $memory5 $memory6 $memory7] {
    check row.south.[$inst getName] [expr {[$inst getOrient] eq "MX" && [edge $inst yMin] == $core_y0}] \
        "[$inst getOrient], bottom at [um [edge $inst yMin]]"
}
check row.order [expr {[edge $memory0 xMin] == $core_x0 && [edge $memory2 xMax] == $core_x1
    && [edge $memory7 xMin] == $core_x0 && [edge $memory5 xMax] == $core_x1
    && [edge $memory0 xMax] < [edge $memory1 xMin] && [edge $memory1 xMax] < [edge $memory2 xMin]
    && [edge $memory7 xMax] < [edge $memory6 xMin] && [edge $memory6 xMax] < [edge $memory5 xMin]}] \
    "0 1 2 west to east in the north, 5 6 7 east to west in the south, outer memories flush"
set spacing_north [um [expr {[edge $memory1 xMin] - [edge $memory0 xMax]}]]
set spacing_south [um [expr {[edge $memory6 xMin] - [edge $memory7 xMax]}]]
check row.spacing [expr {$spacing_north >= $TARGET_PAIR_SPACING && $spacing_south >= $TARGET_PAIR_SPACING}] \
    "$spacing_north um north, $spacing_south um south"
set corridor_north [um [expr {[edge $memory2 xMin] - [edge $memory1 xMax]}]]
set corridor_south [um [expr {[edge $memory5 xMin] - [edge $memory6 xMax]}]]
check row.corridor [expr {$corridor_north >= $TARGET_CORRIDOR_MIN && $corridor_south >= $TARGET_CORRIDOR_MIN
    && [edge $memory1 xMax] == [edge $memory6 xMax] && [edge $memory2 xMin] == [edge $memory5 xMin]}] \
    "$corridor_north um north, $corridor_south um south, aligned"
check floorplan.corridor [expr {abs([dict get $figures corridor_um] - $corridor_north) < 0.01}] \
    "[dict get $figures corridor_um] um reported"
set delay [lindex $delays 0]
set setback [expr {$core_x1 - [edge $delay xMax]}]
check delay.place [expr {abs($setback - round($DELAY_MEMORY_EDGE_SETBACK * $dbu)) <= $grid
    && [edge $delay yMin] > [edge $memory5 yMax] && [edge $delay yMax] < [edge $memory2 yMin]}] \
    "[um $setback] um from the east edge, between the rows"

# middle memories
# The interpolator clocks the blend of memories 0 to 3 from a window flop of the north half and
# that of memories 4 to 7 from one of the south half. Memory 3 faces north and memory 4 south.
set halo [expr {round($MACRO_PLACE_HALO * $dbu)}]
set middle [expr {([edge $memory2 yMin] + [edge $memory5 yMax]) / 2}]
check half.[$memory3 getName] [expr {[edge $memory3 yMin] >= $middle}] "bottom at [um [edge $memory3 yMin]], middle at [um $middle]"
check half.[$memory4 getName] [expr {[edge $memory4 yMax] <= $middle}] "top at [um [edge $memory4 yMax]], middle at [um $middle]"
check orient.[$memory3 getName] [expr {[$memory3 getOrient] eq "MX"}] "[$memory3 getOrient], pins north"
check orient.[$memory4 getName] [expr {[$memory4 getOrient] eq "R0"}] "[$memory4 getOrient], pins south"
set lane_strip [expr {$core_x0 + round($LANE_STRIP_WIDTH * $dbu)}]
foreach inst [list $memory3 $memory4] {
    check middle.[$inst getName] [expr {[edge $inst xMax] + $halo <= [edge $memory1 xMax]
        && [edge $inst xMin] - $halo >= $lane_strip && [edge $inst yMin] > [edge $memory5 yMax] + $halo
        && [edge $inst yMax] < [edge $memory2 yMin] - $halo}] \
        "x [um [edge $inst xMin]] to [um [edge $inst xMax]], west of the corridor's line at [um [edge $memory1 xMax]] and east of the lane strip"
}

# keep-outs
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
            && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            lappend intruders [$inst getName]
        }
    }
}
check keepout.cells [expr {![llength $intruders]}] "[llength $intruders] cells within $MACRO_PLACE_HALO um of a memory [lrange $intruders 0 4]"
set rows_in 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
            && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr rows_in
        }
    }
}
check keepout.rows [expr {$rows_in == 0}] "$rows_in rows within $MACRO_PLACE_HALO um of a memory"

# pins
set die [$block getDieArea]
set spans [dict create \
    memories_0_1 [list [edge $memory0 xMin] [edge $memory1 xMax]] \
    north_corridor [list [edge $memory1 xMax] [edge $memory2 xMin]] \
    south_corridor [list [edge $memory6 xMax] [edge $memory5 xMin]]]
set misplaced {}
set lane_y [dict create]
set supply_pins 0
set supply_misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach box $boxes {
            incr supply_pins
            if {[[$box getTechLayer] getName] ne $TARGET_SUPPLY_PIN_LAYER} {
                lappend supply_misplaced "$name on [[$box getTechLayer] getName]"
            }
        }
        continue
    }
    if {[llength $boxes] != 1} {
        lappend misplaced "$name has [llength $boxes] shapes"
        continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } else {
        set side inside
    }
    regexp {^(.*?)(?:\[\d+\])?$} $name -> base
    set rule {}
    foreach {pattern rule_side span} $PIN_RULES {
        if {[string match $pattern $base]} {
            set rule [list $rule_side $span]
            break
        }
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$layer ni $TARGET_SIGNAL_LAYERS} {
        lappend misplaced "$name on $layer"
    }
    if {![llength $rule]} {
        lappend misplaced "$name has no rule"
    } elseif {[lindex $rule 0] ne $side} {
        lappend misplaced "$name on the $side side"
    } elseif {[lindex $rule 1] ne ""} {
        lassign [dict get $spans [lindex $rule 1]] from to
        if {$x < $from || $x > $to} {
            lappend misplaced "$name outside [lindex $rule 1]"
        }
    }
    if {[regexp {^rx_[a-z]+?(\d+)} $base -> lane]} {
        dict lappend lane_y $lane $y
    }
}
check pins.sides [expr {![llength $misplaced]}] "[llength $misplaced] misplaced [lrange $misplaced 0 4]"
set lane_order 1
set lanes [lsort -integer [dict keys $lane_y]]
for {set lane 1} {$lane < [llength $lanes]} {incr lane} {
    set above [dict get $lane_y [lindex $lanes [expr {$lane - 1}]]]
    set below [dict get $lane_y [lindex $lanes $lane]]
    if {[tcl::mathfunc::min {*}$above] <= [tcl::mathfunc::max {*}$below]} {
        set lane_order 0
    }
}
check pins.lanes [expr {$lane_order && [llength $lanes] == 4}] "lanes $lanes from north to south"
check pins.supply [expr {$supply_pins > 0 && ![llength $supply_misplaced]}] \
    "$supply_pins shapes, [llength $supply_misplaced] off $TARGET_SUPPLY_PIN_LAYER [lrange $supply_misplaced 0 2]"

# grid layers and supply connections
set grid_shapes [dict create]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer ne "NULL"} {
                dict incr grid_shapes [$layer getName]
            }
        }
    }
}
set stray [outside [dict keys $grid_shapes] $TARGET_GRID_LAYERS]
check grid.layers [expr {[dict size $grid_shapes] > 0 && ![llength $stray]}] "layers [lsort [dict keys $grid_shapes]]"
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
check grid.connected [expr {$open_supplies == 0}] "$open_supplies supply pins open"

# scan chains
proc cell_kind {master} {
    global cell_kinds
    set name [$master getName]
    if {![info exists cell_kinds($name)]} {
        set kind other
        set cell [get_lib_cells -quiet */$name]
        if {$name in $::CLOCK_GATE_MASTERS} {
            set kind clock_gate
        } elseif {[llength $cell] && [get_property [lindex $cell 0] is_buffer]} {
            set kind buffer
        } elseif {[llength $cell] && [get_property [lindex $cell 0] is_inverter]} {
            set kind inverter
        }
        set cell_kinds($name) $kind
    }
    return $cell_kinds($name)
}

proc clock_domain {net} {
    set inversions 0
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "[$net getName]/[expr {$inversions % 2}]"
        }
        set inst [$driver getInst]
        set kind [cell_kind [$inst getMaster]]
        if {$kind eq "clock_gate"} {
            set net [[$inst findITerm $::FLOP_CLOCK_PIN] getNet]
        } elseif {$kind in {buffer inverter}} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
            incr inversions [expr {$kind eq "inverter"}]
        } else {
            return "[$inst getName]/[expr {$inversions % 2}]"
        }
    }
    return open
}

# Loads of a chain net, through the buffers and inverter pairs that repair put on it
proc chain_next {net out_port {inversions 0}} {
    set ends [expr {[$out_port getNet] eq $net && $inversions % 2 == 0}]
    set next {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master_name [[$inst getMaster] getName]
        set kind [cell_kind [$inst getMaster]]
        if {($pin eq $::SCAN_DATA_PIN && $master_name in $::scan_masters)
            || ($pin eq [lindex $::LOCKUP_PINS 0] && $master_name eq $::LOCKUP_LATCH)} {
            if {$inversions % 2 == 0} {
                lappend next $inst
            }
        } elseif {$kind in {buffer inverter}} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lassign [chain_next [$output getNet] $out_port [expr {$inversions + ($kind eq "inverter")}]] \
                        buffered_ends buffered_next
                    set ends [expr {$ends || $buffered_ends}]
                    lappend next {*}$buffered_next
                }
            }
        }
    }
    return [list $ends $next]
}

set scan_masters [dict values $SCAN_FLOP_MAP]
set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        dict set scan_flops [$inst getName] 0
    }
}
lassign $LOCKUP_PINS latch_data latch_gate latch_reset latch_output
set chain_lengths {}
set chain_faults {}
set lockups 0
for {set chain 0} {$chain < $TARGET_CHAINS} {incr chain} {
    set in_port [$block findBTerm "$SCAN_IN_PORT\[$chain\]"]
    set out_port [$block findBTerm "$SCAN_OUT_PORT\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL"} {
        lappend chain_faults "chain $chain has no ports"
        continue
    }
    set net [$in_port getNet]
    set length 0
    set previous ""
    set latched 0
    while {1} {
        lassign [chain_next $net $out_port] ends next
        if {$ends && ![llength $next]} {
            break
        }
        if {[llength $next] != 1 || $ends} {
            lappend chain_faults "chain $chain forks or stops at [$net getName]"
            break
        }
        set inst [lindex $next 0]
        set name [$inst getName]
        if {[[$inst getMaster] getName] eq $LOCKUP_LATCH} {
            if {$previous eq "" || $latched} {
                lappend chain_faults "chain $chain has a stray lockup $name"
            }
            set latched 1
            incr lockups
            set net [[$inst findITerm $latch_output] getNet]
        } else {
            if {[dict get $scan_flops $name]} {
                lappend chain_faults "$name is stitched twice"
                break
            }
            dict set scan_flops $name 1
            set domain [clock_domain [[$inst findITerm $FLOP_CLOCK_PIN] getNet]]
            if {$previous ne "" && ($domain ne $previous_domain) != $latched} {
                lappend chain_faults "chain $chain joins $previous and $name [expr {$latched ? {through a needless lockup} : {across domains without a lockup}}]"
            }
            set previous $name
            set previous_domain $domain
            set latched 0
            incr length
            set net [[$inst findITerm $FLOP_OUTPUT_PIN] getNet]
        }
        if {$net eq "NULL"} {
            lappend chain_faults "chain $chain is open after $name"
            break
        }
    }
    lappend chain_lengths $length

    # the last flop must not be a synchronizer's first stage
    if {$previous ne ""} {
        set last [$block findInst $previous]
        set first 0
        foreach pattern $SYNC_FIRST_STAGE_PATTERNS {
            if {[string match $pattern $previous]} {
                set first 1
            }
        }
        set data_net [[$last findITerm $FLOP_DATA_PIN] getNet]
        if {$data_net ne "NULL" && [$data_net getFirstOutput] ne "NULL"} {
            set source [[$data_net getFirstOutput] getInst]
            if {[[$source getMaster] getName] in $scan_masters
                && [clock_domain [[$source findITerm $FLOP_CLOCK_PIN] getNet]] ne $previous_domain} {
                set first 1
            }
        }
        if {$first} {
            lappend chain_faults "chain $chain ends on the synchronizer stage $previous"
        }
    }
}
set unstitched [llength [lsearch -all [dict values $scan_flops] 0]]
check scan.chains [expr {[llength $chain_lengths] == $TARGET_CHAINS && ![llength $chain_faults]}] \
    "lengths $chain_lengths, $lockups lockups [lrange $chain_faults 0 3]"
check scan.coverage [expr {[dict size $scan_flops] > 0 && $unstitched == 0}] \
    "[dict size $scan_flops] scan flops, $unstitched off the chains"

# scan enable tree
set enable_net [[$block findBTerm $SCAN_ENABLE_PORT] getNet]
set reached 0
set widest 0
set tree_faults {}
set nets [list [list $enable_net 0]]
set buffers 0
while {[llength $nets]} {
    lassign [lindex $nets 0] net inversions
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        set kind [cell_kind [$inst getMaster]]
        if {$kind in {buffer inverter}} {
            incr buffers
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [list [$output getNet] [expr {$inversions + ($kind eq "inverter")}]]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq $SCAN_ENABLE_PIN && $inversions % 2 == 0} {
            if {[[$inst getMaster] getName] in $scan_masters} {
                incr reached
            }
        } else {
            lappend tree_faults "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    set widest [expr {max($widest, $loads)}]
}
check scan.enable_tree [expr {$reached == [dict size $scan_flops] && $buffers > 0
    && $widest <= $SCAN_ENABLE_FANOUT && ![llength $tree_faults]}] \
    "$reached of [dict size $scan_flops] scan flops, $buffers buffers, fanout at most $widest [lrange $tree_faults 0 2]"

puts "check_placed: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
