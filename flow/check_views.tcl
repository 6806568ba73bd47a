lassign $argv design folder def
set corners {slow fast}
set failures {}
set notes {}

proc fail {message} {
    lappend ::failures $message
}

proc read_text {path} {
    if {![file readable $path]} {
        error "$path is missing"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc compare_pins {view found expected} {
    foreach {name direction} $expected {
        if {![dict exists $found $name]} {
            fail "$view lacks the port $name"
        } elseif {[dict get $found $name] ne $direction} {
            fail "$view has $name as [dict get $found $name], the netlist as $direction"
        }
    }
    foreach name [dict keys $found] {
        if {![dict exists $expected $name]} {
            fail "$view has the pin $name, which is no port"
        }
    }
}

# {name direction} for each bit of the top's ports
proc netlist_ports {path design} {
    set ports {}
    set inside 0
    foreach line [split [read_text $path] "\n"] {
        if {[regexp "^module $design\\M" $line]} {
            set inside 1
        } elseif {$inside && [regexp {^endmodule} $line]} {
            break
        } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;} $line -> direction msb lsb name]} {
            if {$msb eq ""} {
                dict set ports $name $direction
                continue
            }
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                dict set ports "$name\[$bit\]" $direction
            }
        }
    }
    if {![dict size $ports]} {
        error "$path declares no port of $design"
    }
    return $ports
}

# die width and height in um
proc die_size {path} {
    set text [read_text $path]
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu]
            || ![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1]} {
        error "$path has no die area"
    }
    return [list [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
}

# size, pins {name {direction use layers touches_outline}} and obstruction layers
proc lef_view {path design} {
    set macro ""
    set pin ""
    set obstructions {}
    set section ""
    set pins {}
    foreach line [split [read_text $path] "\n"] {
        set words [regexp -all -inline {[^\s;]+} $line]
        set key [lindex $words 0]
        if {$key eq "MACRO"} {
            set macro [lindex $words 1]
            continue
        }
        if {$macro ne $design} {
            continue
        }
        switch -- $key {
            SIZE {
                lassign $words -> width by height
            }
            PIN {
                set pin [lindex $words 1]
                set section pin
                set direction ""
                set use ""
                set layers {}
                set edge 0
            }
            OBS {
                set section obstruction
            }
            DIRECTION {
                set direction [string tolower [lindex $words 1]]
            }
            USE {
                set use [lindex $words 1]
            }
            LAYER {
                if {$section eq "pin"} {
                    lappend layers [lindex $words 1]
                } elseif {$section eq "obstruction"} {
                    lappend obstructions [lindex $words 1]
                }
            }
            RECT {
                lassign [lrange $words 1 4] x0 y0 x1 y1
                if {$section eq "pin" && ($x0 == 0 || $y0 == 0 || $x1 == $width || $y1 == $height)} {
                    set edge 1
                }
            }
            END {
                if {$section eq "pin" && [lindex $words 1] eq $pin} {
                    dict set pins $pin [list $direction $use [lsort -unique $layers] $edge]
                    set section ""
                } elseif {$section eq "obstruction" && [llength $words] == 1} {
                    set section ""
                } elseif {[lindex $words 1] eq $design} {
                    break
                }
            }
        }
    }
    if {![info exists width] || ![dict size $pins]} {
        error "$path gives the macro $design no size or no pins"
    }
    return [list $width $height $pins [lsort -unique $obstructions]]
}

# pins {name direction}, supply pins, and arcs {pin {{related type first_rise} ...}}
proc liberty_view {path} {
    set stack {}
    set pins {}
    set supplies {}
    set arcs {}
    foreach line [split [read_text $path] "\n"] {
        if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $line -> kind name]} {
            lappend stack [dict create kind $kind name $name]
            if {$kind eq "pg_pin"} {
                lappend supplies $name
            }
        } elseif {[regexp {^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;} $line -> key value] && [llength $stack]} {
            set group [lindex $stack end]
            dict set group $key $value
            lset stack end $group
        } elseif {[regexp {^\s*values\s*\(\s*"\s*([-+0-9.eE]+)} $line -> value] && [llength $stack] > 1} {
            set table [lindex $stack end]
            set timing [lindex $stack end-1]
            if {[dict get $table kind] eq "cell_rise" && ![dict exists $timing first_rise]} {
                dict set timing first_rise $value
                lset stack end-1 $timing
            }
        }
        for {set count [regexp -all {\}} $line]} {$count > 0} {incr count -1} {
            if {![llength $stack]} {
                error "$path closes more groups than it opens"
            }
            set group [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            switch [dict get $group kind] {
                pin {
                    if {![dict exists $group direction]} {
                        error "$path gives the pin [dict get $group name] no direction"
                    }
                    dict set pins [dict get $group name] [dict get $group direction]
                }
                timing {
                    set owner [lindex $stack end]
                    if {[dict get $owner kind] ne "pin"} {
                        error "$path has a timing group outside a pin"
                    }
                    foreach key {related_pin timing_type first_rise} {
                        if {![dict exists $group $key]} {
                            dict set group $key ""
                        }
                    }
                    dict lappend arcs [dict get $owner name] \
                        [list [dict get $group related_pin] [dict get $group timing_type] [dict get $group first_rise]]
                }
            }
        }
    }
    if {[llength $stack]} {
        error "$path ends inside a group"
    }
    return [list $pins $supplies $arcs]
}

proc arcs_of {arcs pin related type} {
    if {![dict exists $arcs $pin]} {
        return {}
    }
    return [lsearch -all -inline -exact -index 1 [lsearch -all -inline -exact -index 0 [dict get $arcs $pin] $related] $type]
}

# {instance {cell pins}} of the top module
proc netlist_instances {path design} {
    set instances {}
    set inside 0
    set current ""
    foreach line [split [read_text $path] "\n"] {
        if {[regexp "^module $design\\M" $line]} {
            set inside 1
            continue
        }
        if {!$inside} {
            continue
        }
        if {[regexp {^endmodule} $line]} {
            break
        }
        if {[regexp {^\s*(\w+)\s+\\?(\S+)\s+\(} $line -> cell name] && $cell ni {input output inout wire}} {
            set current $name
            dict set instances $name [list $cell {}]
        }
        if {$current ne ""} {
            foreach {match pin} [regexp -all -inline {\.(\w+)\(} $line] {
                dict set instances $current [list [lindex [dict get $instances $current] 0] \
                    [concat [lindex [dict get $instances $current] 1] $pin]]
            }
        }
        if {[regexp {\);\s*$} $line]} {
            set current ""
        }
    }
    return $instances
}

# names that a pattern matches, exactly or with * as the wildcard
proc matching {pattern names} {
    if {$pattern in $names} {
        return [list $pattern]
    }
    set glob [string map {\[ \\\[ \] \\\] ? \\?} $pattern]
    return [lsearch -all -inline -glob $names $glob]
}

# Each view SDC is run in a safe interpreter that knows only the SDC commands below and Tcl's own
# safe commands, so a source, a file access or a procedure of any tool stops it.
proc sdc_view {path ports instances} {
    set text [read_text $path]
    foreach {line} [split $text "\n"] {
        if {[regexp {(?:^|[\s\{\["'])(?:/|~|\.\.?/)\S*} $line word] || [string first "::" $line] >= 0
                || [regexp -nocase {\S+\.(?:tcl|sdc|lib|lef|db|v|spef)\M} $line word]} {
            fail "[file tail $path] names something outside the views: [string trim $line]"
        }
    }
    set cells [lsort -unique [lmap {name instance} $instances {lindex $instance 0}]]
    set pins {}
    dict for {name instance} $instances {
        foreach pin [lindex $instance 1] {
            lappend pins $name/$pin
        }
    }
    set ::sdc_objects [dict create port [dict keys $ports] pin $pins clock {} cell $cells]
    set ::sdc_file [file tail $path]
    set ::sdc_count 0
    set safe [interp create -safe]
    foreach command {get_ports get_pins get_clocks get_lib_cells} {
        interp alias $safe $command {} sdc_get [lindex {port pin clock cell} \
            [lsearch {get_ports get_pins get_clocks get_lib_cells} $command]]
    }
    foreach command {all_inputs all_outputs all_clocks} {
        interp alias $safe $command {} sdc_all $command
    }
    foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
            set_clock_transition set_propagated_clock set_clock_groups set_case_analysis set_timing_derate
            set_driving_cell set_load set_input_transition set_input_delay set_output_delay set_max_delay
            set_min_delay set_false_path set_multicycle_path set_max_transition set_max_fanout
            set_max_capacitance current_design set_units} {
        interp alias $safe $command {} sdc_command $command
    }
    if {[catch {$safe eval $text} message]} {
        fail "[file tail $path] does not read as plain SDC: $message"
    }
    interp delete $safe
    return $::sdc_count
}

proc sdc_get {kind args} {
    set names [lsearch -all -inline -not -glob $args -*]
    set found {}
    foreach pattern [concat {*}$names] {
        set matched [matching $pattern [dict get $::sdc_objects $kind]]
        if {![llength $matched]} {
            fail "$::sdc_file names the $kind $pattern, which is not in the views"
        }
        lappend found {*}[lmap name $matched {list $kind $name}]
    }
    return $found
}

proc sdc_all {command args} {
    return [list [list $command]]
}

proc sdc_command {command args} {
    incr ::sdc_count
    foreach option {-lib_cell -name} {
        set at [lsearch -exact $args $option]
        if {$at < 0} {
            continue
        }
        set value [lindex $args $at+1]
        if {$option eq "-lib_cell"} {
            sdc_get cell $value
        } elseif {$command eq "create_clock"} {
            dict lappend ::sdc_objects clock $value
        }
    }
    return ""
}

if {[catch {
    set ports [netlist_ports $folder/$design.v $design]
    set dac_pins [lsort -dictionary [lsearch -all -inline -glob [dict keys $ports] {dac*_out*}]]
    set drive_pins [lsort -dictionary [lsearch -all -inline -glob [dict keys $ports] {drive*_in*}]]
    if {![llength $dac_pins] || ![llength $drive_pins]} {
        error "the netlist has no dac or drive ports"
    }
    lappend notes "netlist: [dict size $ports] port bits"

    # abstract
    lassign [die_size $def] die_width die_height
    lassign [lef_view $folder/$design.lef $design] width height lef_pins obstructions
    if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
        fail "LEF size $width x $height um differs from the die, $die_width x $die_height um"
    }
    set signal_pins {}
    set supply_pins {}
    dict for {name pin} $lef_pins {
        lassign $pin direction use layers edge
        if {$use in {POWER GROUND}} {
            dict set supply_pins $name $use
            if {$layers ne "TopMetal1"} {
                fail "LEF supply pin $name is on $layers, not TopMetal1 alone"
            }
            continue
        }
        dict set signal_pins $name $direction
        if {[llength $layers] != 1 || $layers ni {Metal2 Metal3 Metal4}} {
            fail "LEF pin $name is on $layers, not on one of Metal2 to Metal4"
        }
        if {!$edge} {
            fail "LEF pin $name does not reach the outline"
        }
    }
    compare_pins LEF $signal_pins $ports
    if {[lsort -stride 2 $supply_pins] ne {VDD POWER VSS GROUND}} {
        fail "LEF supply pins are [dict keys $supply_pins], not VDD and VSS"
    }
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        if {$layer ni $obstructions} {
            fail "LEF has no obstruction on $layer"
        }
    }
    lappend notes [format "LEF: %.2f x %.2f um, %d signal pins, supplies %s, obstructions on %s" \
        $width $height [dict size $signal_pins] [lsort [dict keys $supply_pins]] $obstructions]

    # timing models
    foreach corner $corners {
        lassign [liberty_view $folder/${design}_$corner.lib] lib_pins supplies arcs
        compare_pins "Liberty $corner" $lib_pins $ports
        if {[lsort $supplies] ne {VDD VSS}} {
            fail "Liberty $corner has the supply pins $supplies, not VDD and VSS"
        }
        set output_delays {}
        foreach pin $dac_pins {
            set found [arcs_of $arcs $pin core_clk rising_edge]
            if {![llength $found]} {
                fail "Liberty $corner has no arc from core_clk to $pin"
                continue
            }
            set delays [lmap arc $found {lindex $arc 2}]
            if {"" in $delays} {
                fail "Liberty $corner has an arc from core_clk to $pin without a rise table"
                continue
            }
            dict set output_delays $pin $delays
        }
        set clock_to_output($corner) $output_delays
        foreach pin $drive_pins {
            foreach type {setup_rising hold_rising} {
                if {![llength [arcs_of $arcs $pin core_clk $type]]} {
                    fail "Liberty $corner has no $type arc from core_clk on $pin"
                }
            }
        }
        set delays [concat {*}[dict values $output_delays]]
        if {[llength $delays]} {
            lappend notes [format "Liberty %s: %d pins, core_clk to dac outputs %.3f to %.3f ns at the least slew and load" \
                $corner [dict size $lib_pins] [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
        }
    }

    # Each fast model must be faster than the slow one, or it was written with the slow corner loaded.
    foreach pin $dac_pins {
        if {[dict exists $clock_to_output(fast) $pin] && [dict exists $clock_to_output(slow) $pin]
                && [tcl::mathfunc::max {*}[dict get $clock_to_output(fast) $pin]]
                    >= [tcl::mathfunc::min {*}[dict get $clock_to_output(slow) $pin]]} {
            fail "the fast model's clock to $pin is no faster than the slow model's"
        }
    }

    # constraints
    set instances [netlist_instances $folder/$design.v $design]
    foreach mode {func shift} {
        set commands [sdc_view $folder/${design}_$mode.sdc $ports $instances]
        lappend notes "SDC $mode: $commands commands, read with plain SDC alone"
    }

    # pin order
    set rows [lrange [split [string trim [read_text $folder/${design}_pins.txt]] "\n"] 1 end]
    set listed {}
    foreach row $rows {
        lassign $row name direction side layer position order
        if {$side eq "top"} {
            continue
        }
        if {[dict exists $listed $name]} {
            fail "pin order lists $name twice"
        }
        dict set listed $name $direction
        if {[dict exists $lef_pins $name] && [lindex [dict get $lef_pins $name] 2] ne $layer} {
            fail "pin order puts $name on $layer, the LEF on [lindex [dict get $lef_pins $name] 2]"
        }
    }
    compare_pins "pin order" $listed $ports
    lappend notes "pin order: [llength $rows] rows"
} message]} {
    fail "check did not finish: $message"
}

foreach note $notes {
    puts $note
}
foreach failure [lrange $failures 0 19] {
    puts "fail: $failure"
}
if {[llength $failures] > 20} {
    puts "fail: [expr {[llength $failures] - 20}] more"
}
if {[llength $failures]} {
    puts "VIEWS FAIL ([llength $failures])"
    exit 1
}
puts "VIEWS PASS"
