# Release 2.1, the 150 MHz speed grade: release 2.0's functional-mode constraints with core_clk at
# 6.65 ns and each rx_clk at 13.3 ns. Uncertainty, derates, port budgets and bounds stay in ns.
# clocks
create_clock -name core_clk -period 6.65 [get_ports core_clk]
set_clock_uncertainty -setup 0.226 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period 13.3 [get_ports rx_clk$lane]
    set_clock_uncertainty -setup 0.451 [get_clocks rx_clk$lane]
    set_clock_uncertainty -hold 0.05 [get_clocks rx_clk$lane]
}

create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 1.2 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode
# Functional mode holds test_mode low, so every test mux at a clock pin passes its functional clock
# and the reset synchronizers act.
set_case_analysis 0 [get_ports test_mode]
# Scan is off in functional mode, and the clock gates open on their functional enables alone.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# west, lanes against their own rx_clk at the pin
foreach lane {0 1 2 3} {
    set lane_inputs [get_ports "rx_data$lane* rx_ctrl$lane"]
    set_input_delay -clock rx_clk$lane -max 7.5 $lane_inputs
    set_input_delay -clock rx_clk$lane -min 1.0 $lane_inputs
}

# east, drive inputs, DAC outputs and timing block
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 3.4 [get_ports drive*_in*]
set_input_delay {*}$core -min 0.0 [get_ports drive*_in*]
set_output_delay {*}$core -max 3.0 [get_ports dac*_out*]
set_output_delay {*}$core -min 0.0 [get_ports dac*_out*]
set_input_delay {*}$core -max 4.1 [get_ports tm_*]
set_input_delay {*}$core -min 0.0 [get_ports tm_*]

# north and south, monitor bus
set_input_delay {*}$core -max 3.4 [get_ports mon_in*]
set_input_delay {*}$core -min 0.0 [get_ports mon_in*]
set_output_delay {*}$core -max 3.4 [get_ports mon_out*]
set_output_delay {*}$core -min 0.0 [get_ports mon_out*]

# north, register port
set cfg [at_mean_arrival cfg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$cfg -max 16.0 $register_inputs
set_input_delay {*}$cfg -min 0.0 $register_inputs
set_output_delay {*}$cfg -max 16.0 $register_outputs
set_output_delay {*}$cfg -min 0.0 $register_outputs

# resets
set reset_inputs [get_ports {core_rst_n cfg_rst_n rx_rst*_n}]
# Each reset is asserted asynchronously and released through a reset synchronizer in every domain
# that it clears, so its arrival is bounded like a crossing and has no hold check.
set_max_delay 6.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# lane crossings
foreach lane {0 1 2 3} {
    # The Gray write pointer and the overflow level reach the core through synchronizers. The core
    # copies a buffer entry into its own register one cycle before it uses it. The entry was written
    # before the first synchronizer stage saw the pointer, a cycle or more before the copy, and at
    # RELEASE up to 20 it is written again no earlier than one cycle after the copy. Each side thus
    # keeps one core cycle less the clock trees' insertion difference of up to 0.9 ns, which is
    # 5.75 ns, and needs no hold check. The bound keeps the pointer bits within one read window.
    set_max_delay 6.0 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
    # The Gray read pointer returns to the lane through a synchronizer, bounded for the same reason.
    set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
}

# register port crossings
# The request crosses through a synchronizer, and the held address and write data are qualified by it.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The acknowledge crosses through a synchronizer, and the held read data is qualified by it.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Where a scan chain passes between these clocks through a lockup latch, the bounds above also take
# the scan data pin of the flop after the latch, since the kit's scan flops check that pin whatever
# scan_en is. With scan_en at 0 those paths carry no data. Their number follows the chain order.

# scan ports
# The scan inputs reach only the scan data pins, which scan_en = 0 deselects, so their value does not
# matter here. They are held low so that the unselected scan data pins are not timed.
set_case_analysis 0 [get_ports scan_in*]
# The scan outputs carry chain data in shift mode only. Here they are static, so they are bounded
# like the asynchronous inputs, without a hold check.
set_max_delay 6.0 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
