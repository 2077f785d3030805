# Kippen-PCD sign-off configuration
include = ["signoff/kippen_pcd.limits.toml", "signoff/kippen_pcd_parts.toml"]
design = "design.json"

[vars]
results = "build/flow/results/ihp-sg13g2/kippen_pcd/base"

[files]
synth = "$results/1_2_yosys.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# The specification's clk period of 8.51 ns
[[mode]]
name = "func"
sdc = ["constraints/kippen_pcd.sdc"]
vars = { CLK_PERIOD_NS = "8.51" }

[[mode]]
name = "shift"
sdc = ["constraints/kippen_pcd.sdc"]
vars = { CLK_PERIOD_NS = "8.51" }

# Power in the workload: 15% below release 1.2's 30.3 mW (specification,
# Power)
[[goal]]
figure = "power_mw"
max = 25.7
