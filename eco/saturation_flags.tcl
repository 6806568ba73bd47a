# FLAGS bits 11 to 8 on the routed layout of release 1.0
# Net and cell names are those of the release 1.0 netlist. The new flops take the names that
# synthesis gives the registers of the new RTL. They are clocked, reset and scan-enabled like the
# reference flop, an ungated core_clk flop on the core reset.

reference_flop {u_reg_core.flags_q[0]$_DFF_PP0_}

# clip events
# The subtraction of each channel has two rail selects, the inverted positive one and the negative
# one. A clip is either.
add_cell sg13g2_nand2b_1 eco_clip_select0 {A_N _21765_ B _21767_ Y eco_clip0}
add_flop {u_turn_corr.g_channel[0].clip_q} eco_clip0 -near eco_clip_select0

add_cell sg13g2_nand2b_1 eco_clip_select1 {A_N _21189_ B _21191_ Y eco_clip1}
add_flop {u_turn_corr.g_channel[1].clip_q} eco_clip1 -near eco_clip_select1

# filter saturation events
# The overflow select of each channel counts only in the cycle before the slice-valid flag leaves
# the filter, which is the cycle that holds a finished slice.
add_cell sg13g2_and2_1 eco_fir_select0 {A _02015_ B {u_fir_sum.valid_q[8]} X eco_saturated0}
add_flop {u_fir_sum.saturated_q[0]} eco_saturated0 -near eco_fir_select0

add_cell sg13g2_and2_1 eco_fir_select1 {A _02042_ B {u_fir_sum.valid_q[8]} X eco_saturated1}
add_flop {u_fir_sum.saturated_q[1]} eco_saturated1 -near eco_fir_select1

# sticky flags
# _00708_ is the decode of a FLAGS write and already has seven loads, so the four new clears
# take it through a buffer.
add_cell sg13g2_buf_1 eco_flags_write_buffer {A _00708_ X eco_flags_write} \
    -near {_22833_ {u_reg_core.flags_q[0]$_DFF_PP0_}}

foreach {bit event} {
    8  {u_turn_corr.g_channel[0].clip_q}
    9  {u_turn_corr.g_channel[1].clip_q}
    10 {u_fir_sum.saturated_q[0]}
    11 {u_fir_sum.saturated_q[1]}
} {
    add_cell sg13g2_nand2_1 eco_flags_clear$bit [list A "u_reg_core.command_wdata_q\[$bit\]" B eco_flags_write Y eco_flags_keep$bit] \
        -near eco_flags_write_buffer
    add_cell sg13g2_a21o_1 eco_flags_set$bit [list A1 "u_reg_core.flags_q\[$bit\]" A2 eco_flags_keep$bit B1 $event X eco_flags_next$bit] \
        -near eco_flags_clear$bit
    add_flop "u_reg_core.flags_q\[$bit\]" eco_flags_next$bit -near eco_flags_set$bit
}

# read data
# _00757_ decodes index 6 and _00787_ a register read in the decode state. Bits 11 to 8 of the
# other registers' read data are unchanged, so each bit's new term is ORed onto its old next state.
add_cell sg13g2_and2_1 eco_flags_read_select {A _00757_ B _00787_ X eco_flags_read}

foreach {bit old} {8 _00902_ 9 _00907_ 10 _00910_ 11 _00914_} {
    add_cell sg13g2_a21o_1 eco_rdata_term$bit [list A1 eco_flags_read A2 "u_reg_core.flags_q\[$bit\]" B1 $old X eco_rdata_next$bit] \
        -near "u_reg_core.rdata_q\[$bit\]\$_DFFE_PP_"
    move_pin "u_reg_core.rdata_q\[$bit\]\$_DFFE_PP_" D eco_rdata_next$bit
}
