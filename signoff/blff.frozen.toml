# Written by flow/frozen_list.py from the lists of the ECO stages (make frozen-list).
[frozen]
start = "build/start/tree/build/final/blff.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The saturation-flag ECO adds 8 flops, those of FLAGS bits 11 to 8 and their event flops, each a new sink on a clock leaf of release 1.0. Its other new cells, named eco_*, and the 69 fillers that they replaced change no kept item."
except = [
    "u_turn_corr.g_channel[0].clip_q$_DFF_PP0_",
    "u_turn_corr.g_channel[1].clip_q$_DFF_PP0_",
    "u_fir_sum.saturated_q[0]$_DFF_PP0_",
    "u_fir_sum.saturated_q[1]$_DFF_PP0_",
    "u_reg_core.flags_q[8]$_DFF_PP0_",
    "u_reg_core.flags_q[9]$_DFF_PP0_",
    "u_reg_core.flags_q[10]$_DFF_PP0_",
    "u_reg_core.flags_q[11]$_DFF_PP0_",
]
