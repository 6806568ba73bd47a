[options]
mode prove
depth @DEPTH@
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -formal -sv gates_models.sv
read_slang clock_gate.sv tap_mem.sv tap_interp.sv compare.sv
read_verilog -formal -sv gates.sv
hierarchy -top tap_interp_gates
proc
flatten
connect -nounset -set \u_gated.u_unit.g_memory[0].u_tap_mem.u_ram.word \u_open.u_unit.g_memory[0].u_tap_mem.u_ram.word
connect -nounset -set \u_open.u_unit.g_memory[0].u_tap_mem.u_ram.other_access \u_gated.u_unit.g_memory[0].u_tap_mem.u_ram.access
connect -nounset -set \u_gated.u_unit.g_memory[0].u_tap_mem.u_ram.other_access \u_open.u_unit.g_memory[0].u_tap_mem.u_ram.access
connect -nounset -set \u_gated.u_unit.g_memory[1].u_tap_mem.u_ram.word \u_open.u_unit.g_memory[1].u_tap_mem.u_ram.word
connect -nounset -set \u_open.u_unit.g_memory[1].u_tap_mem.u_ram.other_access \u_gated.u_unit.g_memory[1].u_tap_mem.u_ram.access
connect -nounset -set \u_gated.u_unit.g_memory[1].u_tap_mem.u_ram.other_access \u_open.u_unit.g_memory[1].u_tap_mem.u_ram.access
connect -nounset -set \u_gated.u_unit.g_memory[2].u_tap_mem.u_ram.word \u_open.u_unit.g_memory[2].u_tap_mem.u_ram.word
connect -nounset -set \u_open.u_unit.g_memory[2].u_tap_mem.u_ram.other_access \u_gated.u_unit.g_memory[2].u_tap_mem.u_ram.access
connect -nounset -set \u_gated.u_unit.g_memory[2].u_tap_mem.u_ram.other_access \u_open.u_unit.g_memory[2].u_tap_mem.u_ram.access
connect -nounset -set \u_gated.u_unit.g_memory[3].u_tap_mem.u_ram.word \u_open.u_unit.g_memory[3].u_tap_mem.u_ram.word
connect -nounset -set \u_open.u_unit.g_memory[3].u_tap_mem.u_ram.other_access \u_gated.u_unit.g_memory[3].u_tap_mem.u_ram.access
connect -nounset -set \u_gated.u_unit.g_memory[3].u_tap_mem.u_ram.other_access \u_open.u_unit.g_memory[3].u_tap_mem.u_ram.access
connect -nounset -set \u_gated.u_unit.g_memory[4].u_tap_mem.u_ram.word \u_open.u_unit.g_memory[4].u_tap_mem.u_ram.word
connect -nounset -set \u_open.u_unit.g_memory[4].u_tap_mem.u_ram.other_access \u_gated.u_unit.g_memory[4].u_tap_mem.u_ram.access
connect -nounset -set \u_gated.u_unit.g_memory[4].u_tap_mem.u_ram.other_access \u_open.u_unit.g_memory[4].u_tap_mem.u_ram.access
connect -nounset -set \u_gated.u_unit.g_memory[5].u_tap_mem.u_ram.word \u_open.u_unit.g_memory[5].u_tap_mem.u_ram.word
connect -nounset -set \u_open.u_unit.g_memory[5].u_tap_mem.u_ram.other_access \u_gated.u_unit.g_memory[5].u_tap_mem.u_ram.access
connect -nounset -set \u_gated.u_unit.g_memory[5].u_tap_mem.u_ram.other_access \u_open.u_unit.g_memory[5].u_tap_mem.u_ram.access
connect -nounset -set control_open[0] \u_open.held_q
connect -nounset -set control_open[1] \u_open.held_we_q
connect -nounset -set control_open[14:2] \u_open.held_addr_q
connect -nounset -set control_open[26:15] \u_open.held_wdata_q
connect -nounset -set control_open[27] \u_open.u_unit.rev_q
connect -nounset -set control_open[39:28] \u_open.u_unit.ramp_q
connect -nounset -set control_open[40] \u_open.u_unit.hold_sample_q
connect -nounset -set control_open[42:41] \u_open.u_unit.phase_q
connect -nounset -set control_open[43] \u_open.u_unit.grid_ready_q
connect -nounset -set control_open[46:44] \u_open.u_unit.grid_count_q
connect -nounset -set control_open[47] \u_open.u_unit.pending_q
connect -nounset -set control_open[54:48] \u_open.u_unit.count_q
connect -nounset -set control_open[56:55] \u_open.u_unit.offset_q
connect -nounset -set control_open[57] \u_open.u_unit.hold_q
connect -nounset -set control_open[64:58] \u_open.u_unit.point_q
connect -nounset -set control_open[69:65] \u_open.u_unit.fraction_q
connect -nounset -set control_open[73:70] \u_open.u_unit.step_q
connect -nounset -set control_open[74] \u_open.u_unit.reading_q
connect -nounset -set control_open[75] \u_open.u_unit.read_channel_q
connect -nounset -set control_open[76] \u_open.u_unit.read_next_q
connect -nounset -set control_open[77] \u_open.u_unit.load_previous_q
connect -nounset -set control_open[81:78] \u_open.u_unit.field_select_q
connect -nounset -set control_open[82] \u_open.u_unit.load_first_q
connect -nounset -set control_open[83] \u_open.u_unit.use_neighbour_q
connect -nounset -set control_open[84] \u_open.u_unit.shadow_write_q
connect -nounset -set control_open[85] \u_open.u_unit.blend_window_north_q
connect -nounset -set control_open[86] \u_open.u_unit.blend_window_south_q
connect -nounset -set control_open[87] \u_open.u_unit.table_wait_q
connect -nounset -set control_open[89:88] \u_open.u_unit.table_read_q
connect -nounset -set control_open[90] \u_open.u_unit.tap_ack_q
connect -nounset -set control_open[91] \u_open.u_unit.g_memory[0].u_tap_mem.read_q
connect -nounset -set control_open[92] \u_open.u_unit.g_memory[1].u_tap_mem.read_q
connect -nounset -set control_open[93] \u_open.u_unit.g_memory[2].u_tap_mem.read_q
connect -nounset -set control_open[94] \u_open.u_unit.g_memory[3].u_tap_mem.read_q
connect -nounset -set control_open[95] \u_open.u_unit.g_memory[4].u_tap_mem.read_q
connect -nounset -set control_open[96] \u_open.u_unit.g_memory[5].u_tap_mem.read_q
connect -nounset -set control_gated[0] \u_gated.held_q
connect -nounset -set control_gated[1] \u_gated.held_we_q
connect -nounset -set control_gated[14:2] \u_gated.held_addr_q
connect -nounset -set control_gated[26:15] \u_gated.held_wdata_q
connect -nounset -set control_gated[27] \u_gated.u_unit.rev_q
connect -nounset -set control_gated[39:28] \u_gated.u_unit.ramp_q
connect -nounset -set control_gated[40] \u_gated.u_unit.hold_sample_q
connect -nounset -set control_gated[42:41] \u_gated.u_unit.phase_q
connect -nounset -set control_gated[43] \u_gated.u_unit.grid_ready_q
connect -nounset -set control_gated[46:44] \u_gated.u_unit.grid_count_q
connect -nounset -set control_gated[47] \u_gated.u_unit.pending_q
connect -nounset -set control_gated[54:48] \u_gated.u_unit.count_q
connect -nounset -set control_gated[56:55] \u_gated.u_unit.offset_q
connect -nounset -set control_gated[57] \u_gated.u_unit.hold_q
connect -nounset -set control_gated[64:58] \u_gated.u_unit.point_q
connect -nounset -set control_gated[69:65] \u_gated.u_unit.fraction_q
connect -nounset -set control_gated[73:70] \u_gated.u_unit.step_q
connect -nounset -set control_gated[74] \u_gated.u_unit.reading_q
connect -nounset -set control_gated[75] \u_gated.u_unit.read_channel_q
connect -nounset -set control_gated[76] \u_gated.u_unit.read_next_q
connect -nounset -set control_gated[77] \u_gated.u_unit.load_previous_q
connect -nounset -set control_gated[81:78] \u_gated.u_unit.field_select_q
connect -nounset -set control_gated[82] \u_gated.u_unit.load_first_q
connect -nounset -set control_gated[83] \u_gated.u_unit.use_neighbour_q
connect -nounset -set control_gated[84] \u_gated.u_unit.shadow_write_q
connect -nounset -set control_gated[85] \u_gated.u_unit.blend_window_north_q
connect -nounset -set control_gated[86] \u_gated.u_unit.blend_window_south_q
connect -nounset -set control_gated[87] \u_gated.u_unit.table_wait_q
connect -nounset -set control_gated[89:88] \u_gated.u_unit.table_read_q
connect -nounset -set control_gated[90] \u_gated.u_unit.tap_ack_q
connect -nounset -set control_gated[91] \u_gated.u_unit.g_memory[0].u_tap_mem.read_q
connect -nounset -set control_gated[92] \u_gated.u_unit.g_memory[1].u_tap_mem.read_q
connect -nounset -set control_gated[93] \u_gated.u_unit.g_memory[2].u_tap_mem.read_q
connect -nounset -set control_gated[94] \u_gated.u_unit.g_memory[3].u_tap_mem.read_q
connect -nounset -set control_gated[95] \u_gated.u_unit.g_memory[4].u_tap_mem.read_q
connect -nounset -set control_gated[96] \u_gated.u_unit.g_memory[5].u_tap_mem.read_q
setundef -undriven -anyseq
memory_map -rom-only
opt
prep -top tap_interp_gates

[files]
@JOBS@/gates_models.sv
@RTL@/tap_interp.sv
@RTL@/tap_mem.sv
@ROOT@/rtl/clock_gate.sv
@JOBS@/compare.sv
@JOBS@/gates.sv
