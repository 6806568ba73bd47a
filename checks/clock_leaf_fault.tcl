source flow/settings.tcl
load_stage final $CORNERS

# A full core_clk leaf takes the clock pins of two flops from another leaf, and the three nets are
# routed again, so that the clock tree check must fail on a leaf of ten loads.
set block [ord::get_db_block]
set full ""
set moved {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_*__00337_ [$net getName]]} {
        continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {$full eq "" && [llength $loads] == $CLOCK_FANOUT} {
        set full $net
    } elseif {$full ne "" && [llength $loads] < $CLOCK_FANOUT && ![llength $moved]} {
        set moved [lrange [lmap iterm $loads {expr {[[$iterm getMTerm] getName] eq $FLOP_CLOCK_PIN ? $iterm : [continue]}}] 0 1]
    }
}
if {$full eq "" || [llength $moved] != 2} {
    error "no full leaf or no two flops to move"
}

global_route -start_incremental
set touched [list $full]
foreach iterm $moved {
    lappend touched [$iterm getNet]
    $iterm disconnect
    $iterm connect $full
}
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -via_in_pin_bottom_layer $DRT_VIA_IN_PIN_BOTTOM -via_in_pin_top_layer $DRT_VIA_IN_PIN_TOP \
    -droute_end_iter $DRT_END_ITERATION

puts "fault: [llength $moved] flops moved onto [$full getName]"
write_def $::env(FAULT_DEF)
