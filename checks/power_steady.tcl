source flow/settings.tcl

foreach name {STEADY_DEF STEADY_SPEF STEADY_DUMP STEADY_SCOPE STEADY_TABLE STEADY_SWAP_GATE STEADY_LIBERTY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
foreach name {STEADY_DEF STEADY_SPEF STEADY_DUMP} {
    if {![file exists $::env($name)]} {
        error "$name: no file $::env($name)"
    }
}

# views at the typical corner
# The platform's cell view is the one that sign-off takes for power, and the memories' are the kit's.
foreach lef [list $TECH_LEF $SC_LEF {*}$ADDITIONAL_LEFS] {
    read_lef $lef
}
set library $PLATFORM_DIR/lib/sg13g2_stdcell_typ_1p20V_25C.lib
if {![file exists $library]} {
    error "no timing view $library"
}
read_liberty $library

# The kit gives each memory's read data a clock-to-output arc, and OpenROAD carries activity across
# no such arc on a cell without flops. The read data and every pin behind it would then keep no
# activity, whatever the dump says, so the memories are read from copies with that arc made
# combinational. Their power tables are untouched.
file mkdir $::env(STEADY_LIBERTY)
foreach memory $MEMORY_MASTERS {
    set library $KIT_DIR/sg13g2_sram/lib/${memory}_typ_1p20V_25C.lib
    if {![file exists $library]} {
        error "no timing view $library"
    }
    set handle [open $library]
    set text [read $handle]
    close $handle
    set arcs [regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational ;} text]
    if {$arcs != 1} {
        error "$library: $arcs clock-to-output arcs, one expected"
    }
    set copy [file join $::env(STEADY_LIBERTY) [file tail $library]]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    read_liberty $copy
}
read_def $::env(STEADY_DEF)

# parasitics of the layout
read_spef $::env(STEADY_SPEF)
source flow/annotation.tcl
lassign [parasitic_gaps] unannotated partial open_outputs
if {$unannotated || $partial} {
    error "$unannotated drivers without parasitics and $partial with some, from $::env(STEADY_SPEF)"
}

set ::clock_tree_built 1
read_sdc $SDC_FILE

# activity of the dump, which holds the whole run or the steady window alone
read_vcd -scope $::env(STEADY_SCOPE) $::env(STEADY_DUMP)

# pins from each clock port up to its first cell other than a buffer
proc clock_root_pins {net} {
    set pins {}
    foreach pin [get_pins -quiet -of_objects $net] {
        lappend pins [get_full_name $pin]
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
        if {$cell eq "" || ![get_property $cell is_buffer]} {
            continue
        }
        foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
            lappend pins [get_full_name $output]
            set next [get_nets -quiet -of_objects $output]
            if {$next ne ""} {
                lappend pins {*}[clock_root_pins $next]
            }
        }
    }
    return $pins
}
set roots {}
set densities {}
foreach clock [all_clocks] {
    lappend densities [expr {2.0e9 / [get_property $clock period]}]
    foreach port [get_property $clock sources] {
        set net [get_nets -quiet [get_full_name $port]]
        if {$net eq ""} {
            error "no net of the clock port [get_full_name $port]"
        }
        foreach pin [clock_root_pins $net] {
            dict set roots $pin 1
        }
    }
}

# Every connected pin takes its activity from the dump. OpenROAD gives the pins in front of a
# clock's first gate or multiplexer that clock's own activity instead, which the dump must match.
set counts {vcd 0 clock 0 other 0}
set others {}
foreach inst [get_cells *] {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        lassign [get_property $pin activity] density duty source
        set name [get_full_name $pin]
        if {$source eq "vcd"} {
            dict incr counts vcd
            continue
        }
        if {$source eq "clock" && [dict exists $roots $name]} {
            # the activity property is printed to six digits
            set defined 0
            foreach expected $densities {
                if {abs($density - $expected) <= 1e-5 * $expected} {
                    set defined 1
                }
            }
            if {$defined} {
                dict incr counts clock
                continue
            }
        }
        dict incr counts other
        if {[llength $others] < 10} {
            lappend others "$name $source"
        }
    }
}
puts "steady pins [dict get $counts vcd] [dict get $counts clock] [dict get $counts other]"
foreach pin $others {
    puts "steady unannotated $pin"
}

set gate_pin [get_pins -quiet $::env(STEADY_SWAP_GATE)/$CLOCK_GATE_OUTPUT_PIN]
if {$gate_pin eq ""} {
    error "no swap gate $::env(STEADY_SWAP_GATE)"
}
puts "steady swap_gate [lindex [get_property $gate_pin activity] 0]"

# power of every instance
set table [open $::env(STEADY_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] {*}$power] \t]
}
close $table
puts "steady table [llength [get_cells *]]"
