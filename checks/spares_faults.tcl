source flow/settings.tcl

foreach name {CHECK_DEF FAULT FAULT_DEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set fault $::env(FAULT)
set removed_group spare_4_2
set gated_flop spare_2_3_flop0
set used_flop spare_6_3_flop0

foreach lef [list $TECH_LEF $SC_LEF {*}$ADDITIONAL_LEFS] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the driver above buffers, inverters and clock gates
proc clock_root {net} {
    for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master in $::CLOCK_GATE_MASTERS} {
            set net [[$inst findITerm $::CLOCK_GATE_CLOCK_PIN] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [$inst getName]
        }
    }
    return ""
}

# The gate is taken from the flop's own domain, so that only the gate stands in the way.
proc gate_flop {name} {
    set flop [$::block findInst $name]
    if {$flop eq "NULL"} {
        error "no flop $name"
    }
    set clock [$flop findITerm $::FLOP_CLOCK_PIN]
    set root [clock_root [$clock getNet]]
    lassign [center $flop] x y
    set best ""
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ni $::CLOCK_GATE_MASTERS} {
            continue
        }
        set gated [[$inst findITerm $::CLOCK_GATE_OUTPUT_PIN] getNet]
        if {$gated eq "NULL" || [clock_root [[$inst findITerm $::CLOCK_GATE_CLOCK_PIN] getNet]] ne $root} {
            continue
        }
        lassign [center $inst] gate_x gate_y
        set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no clock gate under $root"
    }
    set gated [[$best findITerm $::CLOCK_GATE_OUTPUT_PIN] getNet]
    $clock disconnect
    $clock connect $gated
    puts "fault: $name/$::FLOP_CLOCK_PIN moved from $root to [$gated getName], the output of [$best getName]"
}

switch $fault {
    group {
        set removed 0
        foreach inst [$block getInsts] {
            if {[string match ${removed_group}_* [$inst getName]]} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        if {!$removed} {
            error "no instance of $removed_group"
        }
        puts "fault: $removed instances of $removed_group deleted"
    }
    gate {
        gate_flop $gated_flop
    }
    used_gate {
        gate_flop $used_flop
    }
    bypass {
        # The stage after the flop takes the flop's scan input, so the flop leaves its chain and
        # keeps only its new loads.
        set flop [$block findInst $used_flop]
        if {$flop eq "NULL"} {
            error "no flop $used_flop"
        }
        set scan_input [[$flop findITerm $SCAN_DATA_PIN] getNet]
        set moved {}
        foreach iterm [[[$flop findITerm $FLOP_OUTPUT_PIN] getNet] getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] eq $SCAN_DATA_PIN || [string match sg13g2_buf_* $master])} {
                lappend moved $iterm
            }
        }
        if {![llength $moved] || $scan_input eq "NULL"} {
            error "$used_flop has no scan stage after it"
        }
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $scan_input
        }
        puts "fault: [join [lmap iterm $moved {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] {, }] moved from $used_flop/$FLOP_OUTPUT_PIN to [$scan_input getName], the scan input of $used_flop"
    }
    default {
        error "unknown fault $fault, expected group, gate, used_gate or bypass"
    }
}

file mkdir [file dirname $::env(FAULT_DEF)]
write_def $::env(FAULT_DEF)
