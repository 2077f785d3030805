# Kippen-PCD sign-off settings shared by both speed grades and the ECO

# The extra rules take over an hour on a die of this size and are left out
# at a release of over 10,000 cells too.
[decks]
extra_rules = false

# Scan is stitched by the layout flow, so the synthesized netlist and the
# RTL have no chains; they are compared in mode func.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Ports that the specification gives no budget: the scan ports in func,
# where they carry no function, and every port in shift, where the tester
# drives and samples them at 40 ns. The constraints give the scan ports a
# quarter of their clock's period in func, which follows the grade; a fifth
# is asked here, so that rounding passes at either grade.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "compute reset, taken on clk edges at both of its edges through the two-stage kp_reset_sync, so that every clear of the domain starts just after an edge"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "register-port reset, asserted asynchronously and released through its own synchronizer"

# Register-port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.req_level", "u_cfg_port.ack_level", "u_cfg_port.ready"]
reason = "request, acknowledge and compute-ready levels of the four-phase handshake, each through a two-stage kp_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.hold_we", "u_cfg_port.hold_addr", "u_cfg_port.hold_wdata"]
to = ["u_cfg_port.acc_we", "u_cfg_port.acc_addr", "u_cfg_port.acc_wdata"]
reason = "request fields held from the rise of the request level until the acknowledge; the compute side's clock gate opens only when the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.rdata_hold"]
to = ["u_cfg_port.reg_rdata"]
reason = "read data held from the rise of the acknowledge level until the request falls; the register side's clock gate opens only when the synchronized acknowledge has risen"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register holds more than 24 bits, so write data bits 31:24 are ignored"
