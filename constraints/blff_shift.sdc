# clocks
create_clock -name test_clk -period 40.0 [get_ports test_clk]
set_clock_uncertainty -setup 1.2 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# shift mode
# Shift mode holds test_mode high, so every test mux at a clock pin passes test_clk and the reset
# synchronizers hold their outputs inactive.
set_case_analysis 1 [get_ports test_mode]
# The scan enable is held high for the whole shift, so every scan flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]
# The tester holds every reset pin inactive while it shifts, so no reset path is timed.
set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n rx_rst*_n}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# every port, a quarter of the shift period for the tester
set test [at_mean_arrival test_clk]
set shift_inputs [get_ports {scan_in* rx_data* rx_ctrl* drive*_in* tm_* reg_req reg_we reg_addr* reg_wdata* mon_in*}]
set_input_delay {*}$test -max 10.0 $shift_inputs
set_input_delay {*}$test -min 0.0 $shift_inputs
set_output_delay {*}$test -max 10.0 [all_outputs]
set_output_delay {*}$test -min 0.0 [all_outputs]
