# gatesyn tools/mutant_proofs/netlist.tcl OUTPUT.v FILE_LIST RESET, run from the project root

lassign $argv output file_list reset
source [file join [file dirname [info script]] .. design.tcl]

set channel [open $file_list r]
set files [split [string trim [read $channel]] \n]
close $channel

set_thread_count 2

foreach file $liberty_files {
    read_liberty $file
}
set_dont_use {sg13g2_dlh* sg13g2_dll* sg13g2_sdf* sg13g2_ebufn* sg13g2_einvn* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate*}

read_rtl -top proof_top {*}$files

# Every register stays under its own name, so that a flop can be found and changed in the
# netlist.
set_reset_inputs [list $reset]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

set gates [get_cells -quiet *.u_gate]
if {[llength $gates]} { set_dont_touch $gates }

synthesize -stages [file join [file dirname $output] stages]
write_netlist $output
