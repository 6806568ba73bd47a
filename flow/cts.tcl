source flow/settings.tcl
load_stage spares $CORNERS

set block [ord::get_db_block]

# memory clock pins
# The tree builder gives macros a branch of their own and clocks them well ahead of the registers
# that take their outputs. Their clock pins are taken off the clock net while the tree is built and
# join the leaf net of those registers afterwards.
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set clock_pin [$inst findITerm $MEMORY_CLOCK_PIN]
        lappend memories [list $inst [[$clock_pin getNet] getName]]
        $clock_pin disconnect
    }
}

# trees
# The test muxes are not copied, so that each clock keeps one mux beside its pin and test_clk
# reaches six loads only.
clock_tree_synthesis -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER \
    -sink_clustering_size $CTS_CLUSTER_SIZE -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
    -max_skew $CTS_MAX_SKEW -no_gate_clones

# memory clock pins onto their registers' leaves
# A memory takes the leaf with the fewest loads among those of its output registers, so that its
# clock pin and the registers that take its outputs see the same arrival. Output registers behind a
# clock gate cannot lend their leaf, since the memory must be clocked in every access cycle, so the
# memory then takes the nearest ungated leaf of other registers, which the tree balances alike.
proc ungated_net {leaf} {
    set net $leaf
    for {set level 0} {$level < 16} {incr level} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return $leaf
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master in $::CLOCK_GATE_MASTERS} {
            return [[$inst findITerm $::CLOCK_GATE_CLOCK_PIN] getNet]
        }
        if {$master ni $::CTS_BUFFERS} {
            return $leaf
        }
        set net [[$inst findITerm $::CLOCK_BUFFER_INPUT_PIN] getNet]
    }
    error "no clock gate or root within 16 levels above [$net getName]"
}

proc output_register_leaves {memory} {
    set leaves {}
    foreach iterm [$memory getITerms] {
        if {![string match $::MEMORY_OUTPUT_PATTERN [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] ne $::FLOP_DATA_PIN} {
                continue
            }
            set clock [[[$load getInst] findITerm $::FLOP_CLOCK_PIN] getNet]
            if {$clock ne "NULL" && [ungated_net $clock] eq $clock} {
                lappend leaves $clock
            }
        }
    }
    return [lsort -unique $leaves]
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

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the net at the root of a leaf's tree, above its buffers
proc tree_root {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] ni $::CTS_BUFFERS} {
            break
        }
        set net [[$inst findITerm $::CLOCK_BUFFER_INPUT_PIN] getNet]
    }
    return [$net getName]
}

# A leaf that feeds clock gates stands a level above the registers, so only leaves whose loads are
# all register clock pins can lend a memory their arrival.
proc register_leaf {net} {
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master getName] in $::CLOCK_GATE_MASTERS || [$master getName] in $::CTS_BUFFERS
            || [[$iterm getMTerm] getName] ne $::FLOP_CLOCK_PIN} {
            return 0
        }
        incr registers
    }
    return [expr {$registers > 0}]
}

proc nearest_free_leaves {memory root} {
    lassign [center [[$memory findITerm $::MEMORY_CLOCK_PIN] getBBox]] x y
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {![string match clknet_leaf_* [$net getName]] || [ungated_net $net] ne $net
            || [load_count $net] >= $::CLOCK_FANOUT || [tree_root $net] ne $root || ![register_leaf $net]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [center [[$driver getInst] getBBox]] leaf_x leaf_y
        lappend leaves [list [expr {hypot($leaf_x - $x, $leaf_y - $y)}] $net]
    }
    return [lmap entry [lsort -real -index 0 $leaves] {lindex $entry 1}]
}

foreach entry $memories {
    lassign $entry memory root
    set leaves [output_register_leaves $memory]
    if {![llength $leaves]} {
        set leaves [lrange [nearest_free_leaves $memory $root] 0 0]
    }
    if {![llength $leaves]} {
        error "no free ungated leaf found for [$memory getName]"
    }
    set best [lindex [lsort -command {apply {{a b} {expr {[load_count $a] - [load_count $b]}}}} $leaves] 0]
    if {[load_count $best] >= $CLOCK_FANOUT} {
        error "every leaf of the output registers of [$memory getName] has $CLOCK_FANOUT loads"
    }
    [$memory findITerm $MEMORY_CLOCK_PIN] connect $best
    if {[tree_root $best] ne $root} {
        error "[$memory getName] was clocked by $root and its leaf [$best getName] is not"
    }
    puts "cts memory clock [$memory getName] [$best getName] [load_count $best]"
}
global_connect

# timing with the trees
# The constraints are read again so that the port budgets count from the mean arrival at the registers.
set clock_tree_built 1
read_constraints $MODES
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN_CTS -max_buffer_percent $MAX_REPAIR_BUFFER_PERCENT
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN -max_buffer_percent $MAX_HOLD_BUFFER_PERCENT
detailed_placement -max_displacement $DETAIL_PLACEMENT_DISPLACEMENT
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage cts
save_stage cts
