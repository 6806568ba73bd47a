source flow/settings.tcl
set corner $::env(MODEL_CORNER)
set side $::env(MODEL_SIDE)
set views $::env(MODEL_VIEWS)
set output $::env(MODEL_OUTPUT)
file mkdir [file dirname $output]

# design
read_libraries $corner
if {$side eq "flat"} {
    read_verilog $views/$DESIGN_NAME.v
    link_design $DESIGN_NAME
} elseif {$side eq "model"} {
    read_lef $views/$DESIGN_NAME.lef
    set model $views/${DESIGN_NAME}_$corner.lib
    read_liberty $model
    set channel [open $model]
    set library [read $channel]
    close $channel
    if {![regexp {time_unit\s*:\s*"1ns"} $library]} {
        error "$model has a time unit other than 1 ns"
    }

    # wrapper with the netlist's ports
    set channel [open $views/$DESIGN_NAME.v]
    set netlist [read $channel]
    close $channel
    set declarations [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $netlist]
    if {![llength $declarations]} {
        error "$views/$DESIGN_NAME.v declares no ports"
    }
    set names {}
    set lines {}
    foreach {line direction range name} $declarations {
        lappend names $name
        lappend lines "  $direction $range$name;"
    }
    set wrapper [file rootname $output]_wrapper.v
    set channel [open $wrapper w]
    puts $channel "module ${DESIGN_NAME}_wrapper ([join $names {, }]);"
    puts $channel [join $lines "\n"]
    puts $channel "  $DESIGN_NAME model ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design ${DESIGN_NAME}_wrapper
} else {
    error "MODEL_SIDE is $side, not flat or model"
}

# constraints
# Port delays that count from a register clock pin inside the block have no counterpart on the
# model, so both sides read a copy without -reference_pin. The clock tree is not marked built
# here, so budgets taken from the mean clock arrival name the clock alone.
set channel [open $::env(MODEL_SDC)]
set constraints [read $channel]
close $channel
regsub -all {\s-reference_pin\s+(\[get_pins\s+(\{[^\}]*\}|[^\s\]]+)\s*\]|\S+)} $constraints {} constraints
if {[string match *reference_pin* $constraints]} {
    error "$::env(MODEL_SDC) keeps a reference pin that could not be taken out"
}
set sdc [file rootname $output].sdc
set channel [open $sdc w]
puts -nonewline $channel $constraints
close $channel
read_constraints [list func $sdc]
set_propagated_clock [all_clocks]

# parasitics
if {$side eq "flat"} {
    read_spef $views/${DESIGN_NAME}_$corner.spef
    source flow/annotation.tcl
    lassign [parasitic_gaps] unannotated partial open_outputs
    if {$unannotated || $partial} {
        error "the SPEF leaves $unannotated drivers without parasitics and $partial with some"
    }
    puts "output pins on no net: $open_outputs"
}

report_worst_slack -max
report_worst_slack -min

# arcs
# Outputs give the arrival at the port and inputs the slack of the worst path from the port, each
# counted from the clock edge at the clock port. A figure that no path gives is written as missing.
set outputs {
    {dac*_out*} core_clk
    {mon_out*} core_clk
    {reg_ack reg_rdata*} cfg_clk
}
set inputs {
    {drive*_in*} core_clk
    {tm_*} core_clk
    {mon_in*} core_clk
    {reg_req reg_we reg_addr* reg_wdata*} cfg_clk
    {rx_data0* rx_ctrl0} rx_clk0
    {rx_data1* rx_ctrl1} rx_clk1
    {rx_data2* rx_ctrl2} rx_clk2
    {rx_data3* rx_ctrl3} rx_clk3
}

# port figures
set channel [open $output w]
puts $channel "# $side $corner [file normalize $::env(MODEL_SDC)]"

foreach {patterns clock} $outputs {
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        foreach delay {max min} {
            foreach edge {rise fall} {
                set paths [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $delay \
                    -sort_by_slack]
                set value missing
                if {[llength $paths]} {
                    set value [format %.6f [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]]
                }
                puts $channel "clock_to_output_${delay}_$edge $name $clock $value"
            }
        }
    }
}

foreach {patterns clock} $inputs {
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        foreach {check delay} {setup max hold min} {
            foreach edge {rise fall} {
                set paths [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $delay \
                    -sort_by_slack]
                set value missing
                if {[llength $paths]} {
                    set value [format %.6f [get_property [lindex $paths 0] slack]]
                }
                puts $channel "${check}_$edge $name $clock $value"
            }
        }
    }
}

# minimum periods
# The flat figure counts register to register paths only, as the model's does. The model's figure
# is read from its clock pin, because the wrapper has no internal paths to time.
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set value missing
    if {$side eq "flat"} {
        set period [sta::find_clk_min_period $clock 0]
        if {$period > 0} {
            set value [format %.6f [sta::time_sta_ui $period]]
        }
    } else {
        set port [get_full_name [lindex [get_property $clock sources] 0]]
        set start [string first "pin(\"$port\")" $library]
        if {$start >= 0} {
            set end [regexp -start [expr {$start + 1}] -indices {\n\s*(pin|bus)\(} $library range]
            set block [string range $library $start [expr {$end ? [lindex $range 0] : "end"}]]
            if {[regexp {timing_type\s*:\s*minimum_period\s*;\s*rise_constraint\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-+.0-9eE]+)"} \
                    $block -> period]} {
                set value [format %.6f $period]
            }
        }
    }
    puts $channel "min_period $clock_name $clock_name $value"
}
close $channel

# The timer takes a minimum period for a guess where the clock opens a latch. The only latches are
# the scan lockup latches, so the log gives each clock's figure again with timing through them
# turned off, to show that no latch sets it.
if {$side eq "flat"} {
    set latches [get_cells -quiet -filter "ref_name == $LOCKUP_LATCH" *]
    foreach latch $latches {
        set gate [get_pins [get_full_name $latch]/[lindex $LOCKUP_PINS 1]]
        puts "lockup latch [get_full_name $latch] opens on [lmap clock [get_property $gate clocks] {get_name $clock}]"
    }
    set_disable_timing $latches
    foreach clock [all_clocks] {
        set period [sta::find_clk_min_period $clock 0]
        puts [format "min_period %s without latches %.6f" [get_name $clock] [sta::time_sta_ui $period]]
    }
}
