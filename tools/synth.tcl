# gatesyn tools/synth.tcl [OUTPUT_DIR], run from the project root

set output_dir [expr {[llength $argv] ? [lindex $argv 0] : "build/synth"}]
set sdc_file constraints/blff_func.sdc
source [file join [file dirname [info script]] design.tcl]
file mkdir $output_dir

set_thread_count 4

# slow corner, memories last
foreach file $liberty_files {
    read_liberty $file
}

# Latch and tri-state cells are barred, so an inferred latch stops the run. Scan flops are barred
# because synthesis would take their scan mux for an enable, and the scan swap needs plain flops.
set_dont_use {sg13g2_dlh* sg13g2_dll* sg13g2_sdf* sg13g2_ebufn* sg13g2_einvn* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_dfrbp_2}

# wires from the technology
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach memory $memories {
    read_lef $kit/sg13g2_sram/lef/$memory.lef
}

set top [read_design]

# register and logic rules
set_reset_inputs {core_rst_n cfg_rst_n rx_rst0_n rx_rst1_n rx_rst2_n rx_rst3_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

read_sdc -read_dir /opt/signoff $sdc_file

# The test muxes and the clock gates are instantiated cells. They are held as placed so that an
# always-open gate survives and every clock keeps its named mux.
set clock_cells [get_cells {*.u_mux *.u_gate}]
if {![llength $clock_cells]} { error "no clock muxes or clock gates found" }
set_dont_touch $clock_cells

synthesize -stages $output_dir/stages

# no inferred latch
set latches {}
foreach cell [all_registers -level_sensitive -cells] {
    if {![string match sg13g2_slgcp_* [get_property $cell ref_name]]} { lappend latches [get_full_name $cell] }
}
if {[llength $latches]} { error "latches inferred: [lrange $latches 0 9]" }

write_netlist $output_dir/$top.v
report_results > $output_dir/$top.results.txt
report_cell_usage > $output_dir/$top.cell_usage.txt
report_checks -path_count 20 > $output_dir/$top.paths.txt
report_estimate > $output_dir/$top.estimate.txt

# cell and area summary
set counts [dict create all 0 logic 0 buffers 0 ties 0 flops 0 clock_gates 0 macros 0]
set standard_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    set area [get_property $cell area]
    dict incr counts all
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set standard_area [expr {$standard_area + $area}]
    if {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[string match sg13g2_tie* $name]} {
        dict incr counts ties
    } else {
        dict incr counts logic
    }
    if {[string match sg13g2_slgcp_* $name]} { dict incr counts clock_gates }
}
foreach cell [all_registers -edge_triggered -cells] {
    if {![get_property $cell is_macro]} { dict incr counts flops }
}

# worst setup slack at the registers and macros of each clock
set slacks {}
foreach clock [all_clocks] {
    set worst 1e30
    foreach pin [all_registers -clock [get_name $clock] -data_pins] {
        set slack [get_property $pin slack_max]
        if {$slack < $worst} { set worst $slack }
    }
    lappend slacks [get_name $clock] $worst
}

set channel [open $output_dir/$top.summary.txt w]
puts $channel [format "%-40s %12s" "standard cells" [expr {[dict get $counts all] - [dict get $counts macros]}]]
puts $channel [format "%-40s %12s" "standard cells without buffers and ties" [dict get $counts logic]]
puts $channel [format "%-40s %12s" "buffers" [dict get $counts buffers]]
puts $channel [format "%-40s %12s" "tie cells" [dict get $counts ties]]
puts $channel [format "%-40s %12s" "flops" [dict get $counts flops]]
puts $channel [format "%-40s %12s" "clock gates" [dict get $counts clock_gates]]
puts $channel [format "%-40s %12s" "macros" [dict get $counts macros]]
puts $channel [format "%-40s %12.1f" "standard-cell area (um2)" $standard_area]
puts $channel [format "%-40s %12.1f" "macro area (um2)" $macro_area]
foreach {clock slack} $slacks {
    puts $channel [format "%-40s %12s" "worst setup slack $clock (ns)" [expr {$slack >= 1e29 ? "untimed" : [format %.3f $slack]}]]
}
close $channel
