[tasks]
prove
reach

[options]
prove: mode prove
prove: depth @DEPTH@
reach: mode bmc
reach: depth @REACH@
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -formal -sv gates_models.sv
read_slang clock_gate.sv tap_mem.sv tap_interp.sv compare.sv
prove: read_verilog -formal -sv gates.sv
reach: read_verilog -formal -sv -DREACH gates.sv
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
connect -nounset -set pipeline_open[287:0] \u_open.u_unit.previous_q
connect -nounset -set pipeline_open[359:288] \u_open.u_unit.low_q
connect -nounset -set pipeline_open[437:360] \u_open.u_unit.difference_q
connect -nounset -set pipeline_open[509:438] \u_open.u_unit.blend_q
connect -nounset -set pipeline_open[581:510] \u_open.u_unit.last_q
connect -nounset -set pipeline_open[641:582] \u_open.u_unit.first_q
connect -nounset -set pipeline_open[929:642] \u_open.u_unit.memory_q
connect -nounset -set pipeline_open[941:930] \u_open.u_unit.tap_rdata_q
connect -nounset -set pipeline_gated[287:0] \u_gated.u_unit.previous_q
connect -nounset -set pipeline_gated[359:288] \u_gated.u_unit.low_q
connect -nounset -set pipeline_gated[437:360] \u_gated.u_unit.difference_q
connect -nounset -set pipeline_gated[509:438] \u_gated.u_unit.blend_q
connect -nounset -set pipeline_gated[581:510] \u_gated.u_unit.last_q
connect -nounset -set pipeline_gated[641:582] \u_gated.u_unit.first_q
connect -nounset -set pipeline_gated[929:642] \u_gated.u_unit.memory_q
connect -nounset -set pipeline_gated[941:930] \u_gated.u_unit.tap_rdata_q
connect -nounset -set words[47:0] \u_open.u_unit.g_memory[0].u_tap_mem.u_ram.word
connect -nounset -set words[95:48] \u_open.u_unit.g_memory[1].u_tap_mem.u_ram.word
connect -nounset -set words[143:96] \u_open.u_unit.g_memory[2].u_tap_mem.u_ram.word
connect -nounset -set words[191:144] \u_open.u_unit.g_memory[3].u_tap_mem.u_ram.word
connect -nounset -set words[239:192] \u_open.u_unit.g_memory[4].u_tap_mem.u_ram.word
connect -nounset -set words[287:240] \u_open.u_unit.g_memory[5].u_tap_mem.u_ram.word
cd tap_interp_gates
connect -nounset -set scaled_open[17:0] \u_open.u_unit.g_blend[0].scaled
connect -nounset -set scaled_open[35:18] \u_open.u_unit.g_blend[1].scaled
connect -nounset -set scaled_open[53:36] \u_open.u_unit.g_blend[2].scaled
connect -nounset -set scaled_open[71:54] \u_open.u_unit.g_blend[3].scaled
connect -nounset -set scaled_open[89:72] \u_open.u_unit.g_blend[4].scaled
connect -nounset -set scaled_open[107:90] \u_open.u_unit.g_blend[5].scaled
rename -enumerate -pattern gated_scaled_0_% w:u_gated.u_unit.g_blend[0].scaled %ci1 c:* %i
connect -port gated_scaled_0_0 Y scaled_gated_own[17:0]
connect -nounset -set \u_gated.u_unit.g_blend[0].scaled scaled_gated[17:0]
rename -enumerate -pattern gated_scaled_1_% w:u_gated.u_unit.g_blend[1].scaled %ci1 c:* %i
connect -port gated_scaled_1_0 Y scaled_gated_own[35:18]
connect -nounset -set \u_gated.u_unit.g_blend[1].scaled scaled_gated[35:18]
rename -enumerate -pattern gated_scaled_2_% w:u_gated.u_unit.g_blend[2].scaled %ci1 c:* %i
connect -port gated_scaled_2_0 Y scaled_gated_own[53:36]
connect -nounset -set \u_gated.u_unit.g_blend[2].scaled scaled_gated[53:36]
rename -enumerate -pattern gated_scaled_3_% w:u_gated.u_unit.g_blend[3].scaled %ci1 c:* %i
connect -port gated_scaled_3_0 Y scaled_gated_own[71:54]
connect -nounset -set \u_gated.u_unit.g_blend[3].scaled scaled_gated[71:54]
rename -enumerate -pattern gated_scaled_4_% w:u_gated.u_unit.g_blend[4].scaled %ci1 c:* %i
connect -port gated_scaled_4_0 Y scaled_gated_own[89:72]
connect -nounset -set \u_gated.u_unit.g_blend[4].scaled scaled_gated[89:72]
rename -enumerate -pattern gated_scaled_5_% w:u_gated.u_unit.g_blend[5].scaled %ci1 c:* %i
connect -port gated_scaled_5_0 Y scaled_gated_own[107:90]
connect -nounset -set \u_gated.u_unit.g_blend[5].scaled scaled_gated[107:90]
cd
setundef -undriven -anyseq
memory_map -rom-only
opt
prep -top tap_interp_gates

[files]
@JOBS@/gates_models.sv
@RTL@/tap_interp.sv
@RTL@/tap_mem.sv
@CLOCK_GATE@
@JOBS@/compare.sv
@JOBS@/gates.sv
