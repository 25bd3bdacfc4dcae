include = ["signoff/sfb_bridge.limits.toml", "signoff/sfb_bridge.power.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/sfb_bridge.func.sdc", "constraints/sfb_bridge.func_test_mode.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfb_bridge.shift.sdc"]

# functional ports in shift keep their functional budgets, so that shift
# paths through them stay bounded while the tester holds them
[[timing.port]]
name = ["lrx_*", "ltx_*"]
modes = ["shift"]
input_ns = [0.1, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["s_axi_*", "m_axi_*"]
modes = ["shift"]
input_ns = [0.1, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.1, 18.0]
output_ns = [0.0, 18.0]

# the tester reaches the scan ports through the processor's test access
# logic, which takes a quarter of the period each way
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.1, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.1, 1.785]
output_ns = [0.0, 1.785]

# register port handshake, both ways through two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.port_request"]
reason = "four-phase request from the register port clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_acknowledge"]
reason = "four-phase acknowledge from the core clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_write", "u_reg_port.hold_address", "u_reg_port.hold_write_data"]
reason = "held while the request is high, taken once the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_read_data"]
reason = "held while the acknowledge is high, taken once the synchronized acknowledge rises"

# resets and test mode
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the core reset synchronizer; it clears no register that reg_clk samples, because the core side of the register handshake is reset by reg_rst_n"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through one reset synchronizer on each clock, for the port side and the core side of the register handshake"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the reset pins directly"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held by the tester for a whole mode"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# constant outputs of the master
[[allow]]
what = "constant_output"
names = ["m_axi_awlen[7]", "m_axi_awlen[6]", "m_axi_awlen[5]", "m_axi_arlen[7]", "m_axi_arlen[6]", "m_axi_arlen[5]"]
reason = "a write frame holds at most 27 beats and a read piece at most 16"

[[allow]]
what = "constant_output"
names = ["m_axi_awsize[2]", "m_axi_arsize[2]"]
reason = "the request header carries AxSIZE bits 1:0, because AxSIZE never exceeds 3 on the 64-bit bus"

[[allow]]
what = "constant_output"
names = ["reg_rdata[19]", "reg_rdata[23]", "reg_rdata[27]", "reg_rdata[31]"]
reason = "unused register bits read zero; no register has a field in these bits"

[[allow]]
what = "unread_input"
names = ["reg_wdata[31]"]
reason = "no register has a field in bit 31, so the bit is never stored"

[[allow]]
what = "unread_input"
names = ["s_axi_wlast"]
reason = "the slave counts W beats from AWLEN, as AXI4 allows, so WLAST carries no information it needs"

# scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain leaves the register port clock, inserted at scan stitching"

# hand-off views, committed by make views from those that make handoff builds
[[rebuilt]]
committed = "views/sfb_bridge.lef"
built = "build/handoff/sfb_bridge.lef"

[[rebuilt]]
committed = "views/sfb_bridge.slow.lib"
built = "build/handoff/sfb_bridge.slow.lib"

[[rebuilt]]
committed = "views/sfb_bridge.typical.lib"
built = "build/handoff/sfb_bridge.typical.lib"

[[rebuilt]]
committed = "views/sfb_bridge.fast.lib"
built = "build/handoff/sfb_bridge.fast.lib"

[[rebuilt]]
committed = "views/sfb_bridge.sdc"
built = "build/handoff/sfb_bridge.sdc"

[[rebuilt]]
committed = "views/sfb_bridge.scan.txt"
built = "build/handoff/sfb_bridge.scan.txt"
