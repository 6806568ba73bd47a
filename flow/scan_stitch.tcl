source flow/settings.tcl
load_stage place_global

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cell_kind {master} {
    global cell_kinds
    set name [$master getName]
    if {![info exists cell_kinds($name)]} {
        set kind other
        if {$name in $::CLOCK_GATE_MASTERS} {
            set kind clock_gate
        } else {
            set cell [get_lib_cells -quiet */$name]
            if {[llength $cell] && [get_property [lindex $cell 0] is_buffer]} {
                set kind buffer
            } elseif {[llength $cell] && [get_property [lindex $cell 0] is_inverter]} {
                set kind inverter
            }
        }
        set cell_kinds($name) $kind
    }
    return $cell_kinds($name)
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "net $name exists already"
    }
    return $net
}

proc new_inst {master_name name x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name in the libraries"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} {
        error "instance $name exists already"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# clock domains
# A flop's domain is the cell or port that its clock comes from, through buffers, inverters and
# clock gates, with the number of inversions on the way. Flops of one domain share a tree in shift.
proc clock_domain {net} {
    global domain_of_net
    set start [$net getName]
    if {[info exists domain_of_net($start)]} {
        return $domain_of_net($start)
    }
    set inversions 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set bterm [$net get1stBTerm]
            set root [expr {$bterm eq "NULL" ? "undriven:[$net getName]" : "port:[$bterm getName]"}]
            break
        }
        set inst [$driver getInst]
        set kind [cell_kind [$inst getMaster]]
        if {$kind eq "clock_gate"} {
            set next [$inst findITerm $::FLOP_CLOCK_PIN]
        } elseif {$kind in {buffer inverter}} {
            set next [input_iterm $inst]
            if {$kind eq "inverter"} {
                incr inversions
            }
        } else {
            set root "cell:[$inst getName]"
            break
        }
        set net [$next getNet]
        if {$net eq "NULL"} {
            error "clock path of $start is open at [$inst getName]"
        }
    }
    set domain "$root/[expr {$inversions % 2}]"
    set domain_of_net($start) $domain
    return $domain
}

set scan_masters [dict values $SCAN_FLOP_MAP]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        lappend flops $inst
        set clock_net [[$inst findITerm $FLOP_CLOCK_PIN] getNet]
        if {$clock_net eq "NULL"} {
            error "scan flop [$inst getName] has no clock"
        }
        set domain([$inst getName]) [clock_domain $clock_net]
    }
}
if {![llength $flops]} {
    error "no scan flops in the design"
}

# synchronizer stages
# A first stage is named as one, or takes its data straight from a flop of another domain. It is
# stitched just ahead of its second stage, so that its output reaches nothing new, and never ends
# a chain.
set first_stages {}
foreach flop $flops {
    set name [$flop getName]
    set first 0
    foreach pattern $SYNC_FIRST_STAGE_PATTERNS {
        if {[string match $pattern $name]} {
            set first 1
        }
    }
    set data_net [[$flop findITerm $FLOP_DATA_PIN] getNet]
    if {!$first && $data_net ne "NULL"} {
        set driver [$data_net getFirstOutput]
        if {$driver ne "NULL"} {
            set source [[$driver getInst] getName]
            if {[info exists domain($source)] && $domain($source) ne $domain($name)} {
                set first 1
            }
        }
    }
    if {$first} {
        lappend first_stages $name
    }
}

set followed {}
foreach name $first_stages {
    set flop [$block findInst $name]
    set output [[$flop findITerm $FLOP_OUTPUT_PIN] getNet]
    if {$output eq "NULL"} {
        continue
    }
    set seconds {}
    foreach iterm [$output getITerms] {
        set load [[$iterm getInst] getName]
        if {[[$iterm getMTerm] getName] eq $FLOP_DATA_PIN && [info exists domain($load)]
            && $domain($load) eq $domain($name) && $load ni $first_stages} {
            lappend seconds $load
        }
    }
    if {[llength $seconds] == 1} {
        dict set followed $name [lindex $seconds 0]
    }
}

# Units of one flop, or of a first stage with its second, are stitched as they stand.
set taken [dict create]
foreach name [dict values $followed] {
    dict set taken $name 1
}
set units {}
foreach flop $flops {
    set name [$flop getName]
    if {[dict exists $taken $name]} {
        continue
    }
    set members [list $name]
    if {[dict exists $followed $name]} {
        lappend members [dict get $followed $name]
    }
    lassign [center $flop] x y
    lappend units [list $x $y $domain($name) $members]
}

# chains
# The die is cut into as many strips as chains, west to east, with equal numbers of flops. In its
# strip each domain is walked in bands, north up the west half and south down the east half, so
# that a chain starts and ends near the scan pins on the south edge.
proc serpentine {units band upward} {
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list [expr {$upward ? $row : -$row}] $along $unit]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

set units [lsort -integer -index 0 $units]
set total [llength $flops]
set strips {}
set strip {}
set count 0
foreach unit $units {
    lappend strip $unit
    incr count [llength [lindex $unit 3]]
    if {$count >= $total * ([llength $strips] + 1) / double($SCAN_CHAINS) && [llength $strips] < $SCAN_CHAINS - 1} {
        lappend strips $strip
        set strip {}
    }
}
lappend strips $strip
if {[llength $strips] != $SCAN_CHAINS} {
    error "[llength $strips] strips for $SCAN_CHAINS chains"
}

set band [expr {round($SCAN_BAND_HEIGHT * $dbu)}]
set orders {}
foreach strip $strips {
    set by_domain [dict create]
    foreach unit $strip {
        dict lappend by_domain [lindex $unit 2] $unit
    }
    set order {}
    foreach domain_name [lsort [dict keys $by_domain]] {
        set members [dict get $by_domain $domain_name]
        set xs [lsort -integer [lmap unit $members {lindex $unit 0}]]
        set middle [lindex $xs [expr {[llength $xs] / 2}]]
        set west {}
        set east {}
        foreach unit $members {
            if {[lindex $unit 0] < $middle} {
                lappend west $unit
            } else {
                lappend east $unit
            }
        }
        lappend order {*}[serpentine $west $band 1] {*}[serpentine $east $band 0]
    }
    set last [lindex $order end]
    if {[lindex $last 3 end] in $first_stages} {
        if {[llength $order] < 2} {
            error "a chain holds only the synchronizer stage [lindex $last 3 end]"
        }
        set order [linsert [lrange $order 0 end-1] end-1 $last]
    }
    lappend orders [concat {*}[lmap unit $order {lindex $unit 3}]]
}

# stitching
set tie_master [lindex $TIEHI_CELL_AND_PORT 0]
set tie_pin [lindex $TIEHI_CELL_AND_PORT 1]
lassign $LOCKUP_PINS latch_data latch_gate latch_reset latch_output
set lockups 0
set report {}
set dangling {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set in_port [$block findBTerm "$SCAN_IN_PORT\[$chain\]"]
    set out_port [$block findBTerm "$SCAN_OUT_PORT\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "no scan ports for chain $chain"
    }
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [new_net "$SCAN_IN_PORT\[$chain\]"]
        $in_port connect $net
    }
    set previous ""
    set chain_lockups 0
    foreach name [lindex $orders $chain] {
        set flop [$block findInst $name]
        if {$previous ne "" && $domain($previous) ne $domain($name)} {
            set source [$block findInst $previous]
            lassign [center $source] x1 y1
            lassign [center $flop] x2 y2
            set x [expr {($x1 + $x2) / 2}]
            set y [expr {($y1 + $y2) / 2}]
            set latch [new_inst $LOCKUP_LATCH "scan_lockup_${chain}_$chain_lockups" $x $y]
            set tie [new_inst $tie_master "scan_lockup_tie_${chain}_$chain_lockups" $x $y]
            set tie_net [new_net "scan_lockup_tie_net_${chain}_$chain_lockups"]
            [$tie findITerm $tie_pin] connect $tie_net
            [$latch findITerm $latch_reset] connect $tie_net
            [$latch findITerm $latch_gate] connect [[$source findITerm $FLOP_CLOCK_PIN] getNet]
            [$latch findITerm $latch_data] connect $net
            set net [new_net "scan_lockup_net_${chain}_$chain_lockups"]
            [$latch findITerm $latch_output] connect $net
            incr chain_lockups
        }
        [$flop findITerm $SCAN_DATA_PIN] connect $net
        set net [output_net $flop $FLOP_OUTPUT_PIN]
        set previous $name
    }

    # The old driver of the scan output, a tie cell in the netlist, is cut away.
    set old_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $net
    if {$old_net ne "NULL"} {
        lappend dangling $old_net
    }
    incr lockups $chain_lockups
    set names [lindex $orders $chain]
    lappend report [format "chain %d flops %d lockups %d first %s last %s" \
        $chain [llength $names] $chain_lockups [lindex $names 0] [lindex $names end]]
}

# Nets left without loads lose their drivers, back through buffers and tie cells.
proc remove_dangling {net} {
    if {[$net getBTermCount] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set driver [$net getFirstOutput]
    set inputs {}
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set outputs 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                incr outputs
            } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        if {$outputs > 1} {
            return
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dangling $input
    }
}
foreach net $dangling {
    remove_dangling $net
}

# scan enable tree
# Buffers and inverter pairs that synthesis or placement put on scan_en are taken out, and a tree
# is built anew by location over every scan enable pin, clock gates included.
set enable_port [$block findBTerm $SCAN_ENABLE_PORT]
set enable_net [$enable_port getNet]
set sinks {}
set removed {}
proc collect_sinks {net inversions} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set kind [cell_kind [$inst getMaster]]
        if {$kind in {buffer inverter}} {
            lappend ::removed $inst
            set output [[output_iterm $inst] getNet]
            if {$output ne "NULL"} {
                collect_sinks $output [expr {$inversions + ($kind eq "inverter")}]
            }
        } elseif {$inversions % 2} {
            error "scan_en reaches [$inst getName] inverted"
        } else {
            lappend ::sinks $iterm
        }
    }
}
collect_sinks $enable_net 0
foreach iterm $sinks {
    $iterm disconnect
}
foreach inst $removed {
    set output [[output_iterm $inst] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
        odb::dbNet_destroy $output
    }
}
foreach flop $flops {
    lappend sinks [$flop findITerm $SCAN_ENABLE_PIN]
}

proc split_groups {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
    set half [expr {round([llength $sorted] * ($groups / 2) / double($groups))}]
    return [concat [split_groups [lrange $sorted 0 $half-1] $limit] [split_groups [lrange $sorted $half end] $limit]]
}

set items [lmap iterm $sinks {concat [list $iterm] [center [$iterm getInst]]}]
set enable_buffers 0
set buffer_master [$db findMaster $SCAN_ENABLE_BUFFER]
while {[llength $items] > $SCAN_ENABLE_FANOUT} {
    set next {}
    foreach group [split_groups $items $SCAN_ENABLE_FANOUT] {
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
        set buffer [new_inst $SCAN_ENABLE_BUFFER "scan_enable_buffer_$enable_buffers" $x $y]
        set net [new_net "scan_enable_$enable_buffers"]
        [output_iterm $buffer] connect $net
        foreach item $group {
            [lindex $item 0] connect $net
        }
        lappend next [list [input_iterm $buffer] $x $y]
        incr enable_buffers
    }
    set items $next
}
foreach item $items {
    [lindex $item 0] connect $enable_net
}

global_connect
detailed_placement
check_placement -verbose

# figures and checks
lappend report "lockups $lockups" "scan_enable_buffers $enable_buffers" "scan_enable_sinks [llength $sinks]"
file mkdir $RESULTS_DIR/scan_stitch
set channel [open $RESULTS_DIR/scan_stitch/$DESIGN_NAME.chains.txt w]
foreach line $report {
    puts $channel $line
    puts "scan_stitch $line"
}
close $channel

tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock}
set channel [open $RESULTS_DIR/scan_stitch/$DESIGN_NAME.check_setup.txt w]
puts $channel $setup_log
close $channel
set gaps [regexp -all -line -inline {^.*(?:unconstrained|unclocked|no clock).*$} $setup_log]
if {[llength $gaps]} {
    error "timing gaps, see $RESULTS_DIR/scan_stitch/$DESIGN_NAME.check_setup.txt: [join $gaps {; }]"
}

save_stage scan_stitch
write_verilog $RESULTS_DIR/scan_stitch/$DESIGN_NAME.v
write_def $RESULTS_DIR/scan_stitch/$DESIGN_NAME.def
