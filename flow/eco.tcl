source flow/settings.tcl
set clock_tree_built 1
load_stage final $CORNERS $MODES

# The flag's flop takes the RTL register's name, and its spares stay on the ungated core clock. The
# touched nets stay on Metal4 and below, so that the router can still bridge an antenna on Metal5.
set ECO_FLAG_NET {u_reg_core.flags_q\[12\]}
set ECO_CLOCK_ROOT u_core_clk_mux.u_mux
set ECO_MAX_FANOUT 8
set ECO_TOP_LAYER Metal4

# The router's own command for a net's layer range comes from a hook, and without one the stage
# only checks the layers.
if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) ne ""} {
    source $::env(ECO_HOOKS)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco $RESULTS_DIR/eco/final
file mkdir $eco

proc um {value} {
    return [format %.1f [expr {$value / double($::dbu)}]]
}

proc center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc signal_iterms {inst direction} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
            lappend iterms $iterm
        }
    }
    return [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} $iterms]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$net getName] has no driving cell"
}

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return [expr {$count + [llength [$net getBTerms]]}]
}

# A register goes by its RTL name, such as u_reg_core.flags_q[3], which the database holds with
# escaped brackets and the synthesis suffix.
proc register {name} {
    set escaped [string map {\\ \\\\ * \\* ? \\? \[ \\\\\\[ \] \\\\\\]} $name]
    set found [lsearch -all -inline -glob [lmap inst [$::block getInsts] {$inst getName}] "${escaped}\$*"]
    if {[llength $found] != 1} {
        error "[llength $found] registers match $name"
    }
    return [$::block findInst [lindex $found 0]]
}

proc register_output {name} {
    set net [[[register $name] findITerm $::FLOP_OUTPUT_PIN] getNet]
    if {$net eq "NULL"} {
        error "$name drives no net"
    }
    return $net
}

# start
# The release 1.3 database that make rebuilt, whose DEF checksum make has compared.
set start_def $RESULTS_DIR/final/$DESIGN_NAME.def

# terms
# The event is y_valid with write_word_q[8] and without y_turn_start. y_valid and y_turn_start are
# the last stages of the filter's valid and turn pipelines, each on the ungated core clock.
proc last_stage {name} {
    set best -1
    foreach inst [$::block getInsts] {
        set inst_name [$inst getName]
        if {[string first "$name\\\[" $inst_name] == 0
            && [regexp {^\\\[(\d+)\\\]} [string range $inst_name [string length $name] end] -> index]} {
            set best [expr {max($best, $index)}]
        }
    }
    if {$best < 0} {
        error "no register $name"
    }
    return [register_output "$name\[$best\]"]
}
set valid [last_stage u_fir_sum.valid_q]
set turn_start [last_stage u_fir_sum.turn_q]
set word_high [register_output {u_turn_corr.write_word_q[8]}]

# The clear is the FLAGS write decode, which every flag's clear gate takes beside its own bit of the
# command data. The read select is the FLAGS read decode in the decode state, which bits 11 to 9 of
# the read data take with their flags, since no other register has those bits.
array set write_decodes {}
for {set bit 0} {$bit < 12} {incr bit} {
    set flag [register_output "u_reg_core.flags_q\[$bit\]"]
    set next [[driver [[[register "u_reg_core.flags_q\[$bit\]"] findITerm $FLOP_DATA_PIN] getNet]] getInst]
    foreach iterm [signal_iterms $next input] {
        set net [$iterm getNet]
        if {$net eq $flag} {
            continue
        }
        set gate [[driver $net] getInst]
        if {[[$gate getMaster] getName] eq "sg13g2_nand2_1"} {
            foreach input [signal_iterms $gate input] {
                lappend write_decodes([$input getNet]) $bit
            }
        }
    }
}
# Synthesis gave the decode to the twelve clear gates through more than one inverter, so every copy
# of it must come from one net, and the copy with the fewest loads nearest the read decode is taken.
set write_copies {}
set covered {}
foreach net [array names write_decodes] {
    set bits [lsort -unique $write_decodes($net)]
    if {[llength $bits] >= 2} {
        lappend write_copies $net
        lappend covered {*}$bits
    }
}
if {[llength [lsort -unique $covered]] != 12} {
    error "no set of nets is the write decode of all twelve flags"
}
set sources [lsort -unique [lmap net $write_copies {
    set gate [[driver $net] getInst]
    expr {[string match sg13g2_inv_* [[$gate getMaster] getName]] ? [[[$gate findITerm A] getNet] getName] : [$net getName]}
}]]
if {[llength $sources] != 1} {
    error "the copies of the write decode [lmap net $write_copies {$net getName}] come from $sources"
}
set write_data [register_output {u_reg_core.command_wdata_q[12]}]

set read_selects {}
for {set bit 9} {$bit < 12} {incr bit} {
    set flag_register [register "u_reg_core.flags_q\[$bit\]"]
    set flag [[$flag_register findITerm $FLOP_OUTPUT_PIN] getNet]
    set own_next [[driver [[$flag_register findITerm $FLOP_DATA_PIN] getNet]] getInst]
    set read_terms {}
    foreach iterm [$flag getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || $inst eq $own_next || [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {![dict exists {A1 A2 A2 A1 B1 B2 B2 B1} $pin]} {
            error "flags_q\[$bit\] enters [$inst getName] at $pin, outside an AND term"
        }
        lappend read_terms [[$inst findITerm [dict get {A1 A2 A2 A1 B1 B2 B2 B1} $pin]] getNet]
    }
    if {[llength $read_terms] != 1} {
        error "flags_q\[$bit\] enters [llength $read_terms] read terms"
    }
    lappend read_selects [lindex $read_terms 0]
}
if {[llength [lsort -unique $read_selects]] != 1} {
    error "bits 11 to 9 of the read data take different selects: [lmap net $read_selects {$net getName}]"
}
set read_select [lindex $read_selects 0]

# The data leg of bit 12 is the value that rdata_q[12] loads when an access completes. The
# register's next-state gate ORs it with its own output held, so the leg is that gate's input
# outside the hold term, and it reaches no other cell.
set read_register [register {u_reg_core.rdata_q[12]}]
set read_output [[$read_register findITerm $FLOP_OUTPUT_PIN] getNet]
set read_next [[driver [[$read_register findITerm $FLOP_DATA_PIN] getNet]] getInst]
if {[[$read_next getMaster] getName] ne "sg13g2_a21o_1" || [[$read_next findITerm A1] getNet] ne $read_output} {
    error "rdata_q\[12\] is not held by an a21o with its own output on A1"
}
set data_leg_pin [$read_next findITerm B1]
set data_leg [$data_leg_pin getNet]
if {[loads $data_leg] != 1} {
    error "the data leg [$data_leg getName] of rdata_q\[12\] has [loads $data_leg] loads"
}

set read_point [center [[driver $read_select] getInst]]
set write_decode [lindex [lsort -command {apply {{a b} {
    set order [expr {[loads $a] - [loads $b]}]
    if {$order == 0} {
        set order [expr {[distance [center [[driver $a] getInst]] $::read_point]
            - [distance [center [[driver $b] getInst]] $::read_point]}]
    }
    return $order
}}} $write_copies] 0]

set terms [dict create valid $valid turn_start $turn_start word_high $word_high write_decode $write_decode \
    write_data $write_data read_select $read_select data_leg $data_leg]
dict for {name net} $terms {
    puts [format "eco term %-13s %-40s %d loads" $name [$net getName] [loads $net]]
}

# Every term must be a pulse or a level in ungated core clock cycles, so the registers that launch
# the event's terms must have no clock gate above them.
proc clock_gates_above {inst} {
    set net [[$inst findITerm $::FLOP_CLOCK_PIN] getNet]
    set gates {}
    for {set level 0} {$level < 32} {incr level} {
        set source [driver $net]
        set above [$source getInst]
        set master [[$above getMaster] getName]
        if {$master in $::CLOCK_GATE_MASTERS} {
            lappend gates [$above getName]
            set net [[$above findITerm $::CLOCK_GATE_CLOCK_PIN] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$above findITerm $::CLOCK_BUFFER_INPUT_PIN] getNet]
        } else {
            return [list [$above getName] $gates]
        }
    }
    error "no clock root within 32 levels above [$inst getName]"
}
foreach name {valid turn_start word_high} {
    lassign [clock_gates_above [[driver [dict get $terms $name]] getInst]] root gates
    if {[llength $gates] || $root ne $ECO_CLOCK_ROOT} {
        error "$name comes from a register under $root and gates {$gates}, not the ungated core clock"
    }
}

# spare groups
set masters [dict create]
foreach {kind master count} $SPARE_CELLS {
    dict set masters $kind $master
}
set tie_masters [list [dict get $masters tiehi] [dict get $masters tielo]]
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+_\d+)_([a-z]+)\d+$} [$inst getName] -> group kind]} {
        dict lappend groups $group $inst
    }
}

proc tied {iterm group} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach source [$net getITerms] {
        if {[$source isOutputSignal]} {
            set inst [$source getInst]
            return [expr {[[$inst getMaster] getName] in $::tie_masters && [string match ${group}_tie* [$inst getName]]}]
        }
    }
    return 0
}

# A gate is free while every input is on a tie of its group and its output is open, and a flop
# while its data input is.
proc is_free {inst group} {
    set name [$inst getName]
    if {[info exists ::used($name)]} {
        return 0
    }
    foreach iterm [signal_iterms $inst input] {
        if {[string match *_flop* $name] && [[$iterm getMTerm] getName] ne $::FLOP_DATA_PIN} {
            continue
        }
        if {![tied $iterm $group]} {
            return 0
        }
    }
    if {![string match *_flop* $name]} {
        foreach iterm [signal_iterms $inst output] {
            if {[$iterm getNet] ne "NULL"} {
                return 0
            }
        }
    }
    return 1
}

proc free_count {group kind} {
    set count 0
    foreach inst [dict get $::groups $group] {
        if {[string match ${group}_${kind}* [$inst getName]] && [is_free $inst $group]} {
            incr count
        }
    }
    return $count
}

# nearest group with free cells of every kind that a part needs
proc nearest_group {point needs} {
    set best ""
    foreach group [dict keys $::groups] {
        set enough 1
        foreach {kind count} $needs {
            if {[free_count $group $kind] < $count} {
                set enough 0
            }
        }
        if {!$enough} {
            continue
        }
        set length [distance $point [center [lindex [dict get $::groups $group] 0]]]
        if {$best eq "" || $length < $best_length} {
            set best $group
            set best_length $length
        }
    }
    if {$best eq ""} {
        error "no spare group has free {$needs}"
    }
    return $best
}

proc take {group kind} {
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $::groups $group]] {
        if {[string match ${group}_${kind}\[0-9\]* [$inst getName]] && [is_free $inst $group]} {
            set ::used([$inst getName]) $kind
            lappend ::used_cells $inst
            return $inst
        }
    }
    error "no free $kind in $group"
}

proc midpoint {nets} {
    set x 0
    set y 0
    foreach net $nets {
        lassign [center [[driver $net] getInst]] px py
        incr x $px
        incr y $py
    }
    return [list [expr {$x / [llength $nets]}] [expr {$y / [llength $nets]}]]
}

# The event's gates sit by its terms in the turn correction, and the flag's by the register core.
# The event crosses between them on a buf_4 where the two groups differ.
set used_cells {}
set event_point [midpoint [list $valid $turn_start $word_high]]
set flag_point [midpoint [list $write_decode $read_select $data_leg]]
set flag_group [nearest_group $flag_point {flop 1 nand 1 aoi 1 inv 1 mux 1}]
set event_group [nearest_group $event_point {nand 1 nor 1 buf 1}]
if {$event_group eq $flag_group} {
    set event_group [nearest_group $event_point {nand 2 nor 1 flop 1 aoi 1 inv 1 mux 1}]
    set flag_group $event_group
}
set event_nand [take $event_group nand]
set event_nor [take $event_group nor]
set event_buffer [expr {$event_group eq $flag_group ? "" : [take $event_group buf]}]
set flop [take $flag_group flop]
set clear_nand [take $flag_group nand]
set hold_gate [take $flag_group aoi]
set next_inverter [take $flag_group inv]
set read_mux [take $flag_group mux]

lassign [clock_gates_above $flop] flop_root flop_gates
if {[llength $flop_gates] || $flop_root ne $ECO_CLOCK_ROOT} {
    error "[$flop getName] is under $flop_root and gates {$flop_gates}, not the ungated core clock"
}
set flop_output [[$flop findITerm $FLOP_OUTPUT_PIN] getNet]
if {$flop_output eq "NULL" || [llength [$flop_output getBTerms]]} {
    error "[$flop getName]'s output is open or a port, so it is not inside a scan chain"
}
puts "eco groups: event $event_group, [um [distance $event_point [center $event_nand]]] um from its terms;\
    flag $flag_group, [um [distance $flag_point [center $flop]]] um from its terms"

# fanout of the tapped nets
# A net that already drives the fanout limit would first get a free buf_4. None does in release
# 1.3, so the stage stops rather than guess which loads to move.
dict for {name net} $terms {
    if {$name ne "data_leg" && [loads $net] >= $ECO_MAX_FANOUT} {
        error "$name ([$net getName]) already drives [loads $net] loads"
    }
}

# wire length at the start
set start_length 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr start_length [[$net getWire] getLength]
    }
}

# edits
foreach {layer adjustment} $GRT_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set touched {}
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::touched $old
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "cannot create net $name"
    }
    return $net
}

# The spares are kept from repair, and the database refuses to connect a kept cell's pins, so the
# mark is lifted for the edits and set again after them.
foreach inst $used_cells {
    set kept($inst) [$inst isDoNotTouch]
    $inst setDoNotTouch 0
}

# The flop's output takes the RTL register's name, so that equivalence pairs the two. It keeps its
# scan load, and with it its place in the chain.
set flop_output_start [$flop_output getName]
$flop_output rename $ECO_FLAG_NET
set flag $flop_output

set event_pair [new_net eco_overrun_pair]
set event [new_net eco_overrun_event]
rewire $event_nand A $valid
rewire $event_nand B $word_high
rewire $event_nand Y $event_pair
rewire $event_nor A $event_pair
rewire $event_nor B $turn_start
rewire $event_nor Y $event
if {$event_buffer ne ""} {
    set event_far [new_net eco_overrun_event_far]
    rewire $event_buffer A $event
    rewire $event_buffer X $event_far
} else {
    set event_far $event
}

# D = event | (flag & !clear), from an a21oi and an inverter
set keep [new_net eco_overrun_keep]
set next_low [new_net eco_overrun_next_n]
set next [new_net eco_overrun_next]
rewire $clear_nand A $write_decode
rewire $clear_nand B $write_data
rewire $clear_nand Y $keep
rewire $hold_gate A1 $flag
rewire $hold_gate A2 $keep
rewire $hold_gate B1 $event_far
rewire $hold_gate Y $next_low
rewire $next_inverter A $next_low
rewire $next_inverter Y $next
rewire $flop $FLOP_DATA_PIN $next

# The read decode selects the flag into the data leg. The leg is zero in that state, because no
# other register of index 6 has bit 12, and the hold term never sees the mux.
set read_leg [new_net eco_overrun_read]
rewire $read_mux A0 $data_leg
rewire $read_mux A1 $flag
rewire $read_mux S $read_select
rewire $read_mux X $read_leg
$data_leg_pin disconnect
$data_leg_pin connect $read_leg

foreach inst $used_cells {
    $inst setDoNotTouch $kept($inst)
}

# Every touched net loses its wires, so the router draws it anew from its pins. A tie net would
# otherwise keep a wire onto a pin that it no longer drives.
set touched [lsort -unique $touched]
set edited_length 0
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        incr edited_length [[$net getWire] getLength]
        odb::dbWire_destroy [$net getWire]
    }
}
if {[llength [info procs keep_routing_layers]]} {
    keep_routing_layers $touched $MIN_ROUTING_LAYER $ECO_TOP_LAYER
}
global_route -end_incremental -congestion_report_file $eco/$DESIGN_NAME.congestion.rpt

# detailed route of the touched nets
# The router's antenna cure is held to bridges on other layers, because a diode would be a new cell.
tee -variable route_log [list detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -via_in_pin_bottom_layer $DRT_VIA_IN_PIN_BOTTOM -via_in_pin_top_layer $DRT_VIA_IN_PIN_TOP \
    -droute_end_iter $DRT_END_ITERATION -output_drc $eco/$DESIGN_NAME.drc.rpt -verbose 1 -bridge_antennas]
set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
if {![llength $counts]} {
    error "the router gave no violation count"
}
set router_violations [lindex $counts end]

tee -variable antenna_log [list check_antennas -report_file $eco/$DESIGN_NAME.antenna.txt]
if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
    error "check_antennas gave no violation count"
}

set routed_length 0
set result_length 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    incr result_length [[$net getWire] getLength]
    if {$net in $touched} {
        incr routed_length [[$net getWire] getLength]
    }
}

# database, DEF, netlist and the spares in use
# These are written ahead of extraction, which drops the router's patches.
write_db $eco/$DESIGN_NAME.odb
write_def $eco/$DESIGN_NAME.def
write_verilog -remove_cells [concat $DECAP_CELLS $FILL_CELLS] $eco/$DESIGN_NAME.v

set channel [open $eco/$DESIGN_NAME.stream.txt w]
puts $channel "tech_file $KLAYOUT_TECH_FILE"
puts $channel "layer_map $KLAYOUT_LAYER_MAP"
puts $channel "lef_files [list $TECH_LEF $SC_LEF {*}$ADDITIONAL_LEFS]"
puts $channel "cell_gds [list $SC_GDS {*}$ADDITIONAL_GDS]"
close $channel

set channel [open $eco/$DESIGN_NAME.spares_used.txt w]
foreach inst $used_cells {
    puts $channel [$inst getName]
}
close $channel

# start and result DEF
# Components are compared by name, then master, then status, place and orientation. A net counts
# as rerouted if its connections or wires differ, or if it is new.
proc def_sections {file} {
    set components [dict create]
    set nets [dict create]
    set special ""
    set section ""
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^(COMPONENTS|SPECIALNETS|NETS) } $line -> name]} {
            set section $name
            continue
        }
        if {[regexp {^END (COMPONENTS|SPECIALNETS|NETS)} $line]} {
            set section ""
            continue
        }
        switch $section {
            COMPONENTS {
                if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s+(.*?)\s*;\s*$} $line -> name master place]} {
                    dict set components $name [list $master $place]
                }
            }
            SPECIALNETS {
                append special $line "\n"
            }
            NETS {
                if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
                    set net $name
                }
                dict append nets $net $line "\n"
            }
        }
    }
    close $channel
    if {![dict size $components] || ![dict size $nets]} {
        error "$file has no components or no nets"
    }
    return [list $components $nets $special]
}

lassign [def_sections $start_def] start_components start_nets start_special
lassign [def_sections $eco/$DESIGN_NAME.def] result_components result_nets result_special
set added {}
set resized {}
set moved {}
set removed {}
dict for {name cell} $result_components {
    if {![dict exists $start_components $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $start_components $name] start_master start_place
    lassign $cell master place
    if {$master ne $start_master} {
        lappend resized $name
    }
    if {$place ne $start_place} {
        lappend moved $name
    }
}
dict for {name cell} $start_components {
    if {![dict exists $result_components $name]} {
        lappend removed $name
    }
}
set rerouted {}
set nets_removed {}
dict for {name text} $result_nets {
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $text} {
        lappend rerouted $name
    }
}
dict for {name text} $start_nets {
    if {![dict exists $result_nets $name]} {
        lappend nets_removed $name
    }
}
set edited [lmap net $touched {$net getName}]
set unplanned [lmap name $rerouted {expr {$name in $edited ? [continue] : $name}}]
# The flop's output changed its name, so its old name is the only net that may go.
set renamed_away [lmap name $nets_removed {expr {$name eq $flop_output_start ? [continue] : $name}}]
set supply_changed [expr {$start_special ne $result_special}]

# wire of the touched nets by layer, from the result DEF
set top_level [[[ord::get_db_tech] findLayer $ECO_TOP_LAYER] getRoutingLevel]
set layer_lengths [dict create]
set high_layer_nets {}
proc routed_layers {text} {
    return [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)} $text]
}
foreach name $edited {
    foreach {- layer points} [routed_layers [dict get $result_nets $name]] {
        set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
        if {$level > $top_level} {
            lappend high_layer_nets $name
        }
        set length 0
        set last {}
        foreach {- x y} [regexp -all -inline {\(\s*([-\d*]+)\s+([-\d*]+)} $points] {
            if {[llength $last]} {
                if {$x eq "*"} { set x [lindex $last 0] }
                if {$y eq "*"} { set y [lindex $last 1] }
                incr length [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
            }
            set last [list $x $y]
        }
        dict incr layer_lengths $layer $length
    }
}
set high_layer_nets [lsort -unique $high_layer_nets]

# timing of the new paths
# The worst path through each new cell in each scene, setup and hold. The via resistance is the
# technology LEF's, as in the final stage.
set_tech_via_resistance
extract_parasitics -for_timing -ext_model_file $RCX_RULES
report_stage eco/final
set gates [lmap inst $used_cells {expr {$inst eq $flop ? [continue] : [$inst getName]}}]
set new_pins [get_pins -of_objects [get_cells $gates] -filter "direction == output"]
set timing {}
set worst [dict create setup 1e9 hold 1e9]
foreach scene [lmap scene [sta::scenes] {$scene name}] {
    foreach {check delay} {setup max hold min} {
        set paths [concat [find_timing_paths -path_delay $delay -scenes $scene -through $new_pins -sort_by_slack] \
            [find_timing_paths -path_delay $delay -scenes $scene -from [get_cells [$flop getName]] -sort_by_slack]]
        if {![llength $paths]} {
            error "no $check path through the new cells in $scene"
        }
        set paths [lsort -command {apply {{a b} {
            expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
        }}} $paths]
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        dict set worst $check [expr {min([dict get $worst $check], $slack)}]
        lappend timing [format "%-11s %-6s %8.3f ns  %s -> %s" $scene $check $slack \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
report_checks -path_delay max -through $new_pins -group_path_count 8 -format full_clock_expanded \
    -fields {slew cap fanout} > $eco/$DESIGN_NAME.eco_paths.txt
report_checks -path_delay min -through $new_pins -group_path_count 8 -format full_clock_expanded \
    -fields {slew cap fanout} >> $eco/$DESIGN_NAME.eco_paths.txt

# report
set channel [open $eco/$DESIGN_NAME.eco.txt w]
puts $channel "start $start_def"
dict for {name net} $terms {
    puts $channel [format "term %-13s %s" $name [$net getName]]
}
puts $channel "groups event $event_group flag $flag_group"
foreach inst $used_cells {
    puts $channel [format "spare %-24s %-18s %s" [$inst getName] [[$inst getMaster] getName] $used([$inst getName])]
}
puts $channel "nets_edited [llength $edited] $edited"
puts $channel "nets_rerouted [llength $rerouted] $rerouted"
puts $channel "nets_rerouted_unedited [llength $unplanned] $unplanned"
puts $channel "nets_removed [llength $nets_removed] $nets_removed"
puts $channel "supply_nets_changed $supply_changed"
puts $channel "wire_edited_nets_um [um $edited_length] before [um $routed_length] after"
puts $channel "wire_added_um [um [expr {$result_length - $start_length}]] ([um $start_length] to [um $result_length])"
puts $channel "wire_by_layer_um [join [lmap {layer length} $layer_lengths {format %s=%s $layer [um $length]}]]"
puts $channel "nets_above_$ECO_TOP_LAYER [llength $high_layer_nets] $high_layer_nets"
puts $channel "cells_added [llength $added] $added"
puts $channel "cells_removed [llength $removed] $removed"
puts $channel "cells_resized [llength $resized] $resized"
puts $channel "cells_moved [llength $moved] $moved"
puts $channel "antenna_violations $antenna_nets"
puts $channel "router_violations $router_violations"
puts $channel [join $timing "\n"]
close $channel
puts "eco: [llength $used_cells] spares used, [llength $edited] nets edited, [llength $rerouted] rerouted,\
    [llength $added] cells added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved,\
    $antenna_nets antenna and $router_violations router violations, worst setup [format %.3f [dict get $worst setup]] ns\
    and hold [format %.3f [dict get $worst hold]] ns"

if {[llength $added] || [llength $removed] || [llength $resized] || [llength $moved] || [llength $unplanned]
    || [llength $renamed_away] || $supply_changed || $antenna_nets || $router_violations || [llength $high_layer_nets]
    || [dict get $worst setup] < 0 || [dict get $worst hold] < 0} {
    error "the change is not in metal alone on the touched nets, or leaves a violation: see $eco/$DESIGN_NAME.eco.txt"
}
