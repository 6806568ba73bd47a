# gatesyn tools/compare/tap_interp/synth.tcl OUTPUT_DIR TOP FILES.., run from the project root

set output_dir [lindex $argv 0]
set top [lindex $argv 1]
set files [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $output_dir

set_thread_count 2
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set_dont_use {sg13g2_dlh* sg13g2_dll* sg13g2_sdf* sg13g2_ebufn* sg13g2_einvn* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_dfrbp_2}

# registers and gates kept as the block's synthesis keeps them
read_rtl -top $top -blackbox memory_access {*}$files
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops
set_dont_touch [get_cells *.u_gate]

synthesize -stages $output_dir/stages
write_netlist $output_dir/net.v
