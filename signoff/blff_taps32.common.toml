# Release 3.0's design, memories, modes and crossings, read by each configuration of the 32-tap
# derivative: its sign-off and its density run.
design = "design_taps32.json"

[files]
synth = "build/taps32/synth/blff.v"
def = "build/taps32/final/blff.def"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/blff_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/blff_shift.sdc"]

# resets, in functional mode
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "rx_rst*_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a reset synchronizer in every domain that it clears"

# two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx*.write_gray_q", "u_lane_rx*.write_binary_q[3]", "u_lane_deskew.g_lane[*].read_gray_q", "u_lane_deskew.g_lane[*].read_binary_q[3]"]
reason = "Gray write and read pointers of the lane buffers, each bit straight from a flop. The top Gray bit equals bit 3 of the binary count, which synthesis keeps as one flop for both, so bit 3 alone is named and the lower binary bits must not cross"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx*.overflow_q"]
reason = "overflow level of each lane buffer, a slow level read by the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_q", "u_reg_core.ack_q"]
reason = "request and acknowledge of the four-phase register port handshake"

# held data
[[crossing]]
scheme = "qualified"
from = ["u_lane_rx*.entry_q"]
reason = "lane buffer entries, read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_we_q", "u_reg_port.held_addr_q", "u_reg_port.held_wdata_q", "u_reg_core.rdata_q"]
reason = "register port address, write data and read data, held until the synchronized handshake ends"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to another"
