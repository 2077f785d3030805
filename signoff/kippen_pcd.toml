# Kippen-PCD sign-off configuration
include = "signoff/kippen_pcd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/kippen_pcd/base/1_2_yosys.v"
def = "build/flow/results/ihp-sg13g2/kippen_pcd/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/kippen_pcd/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kippen_pcd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kippen_pcd.sdc"]

# Ports that the specification gives no budget: the scan ports in func,
# where they carry no function, and every port in shift, where the tester
# drives and samples them at 40 ns.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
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
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "compute reset, asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "register-port reset, asserted asynchronously and released through its own synchronizer"
