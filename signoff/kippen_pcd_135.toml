# Kippen-PCD sign-off configuration of the 135 MHz speed grade
include = ["signoff/kippen_pcd.limits.toml", "signoff/kippen_pcd_parts.toml"]
name = "kippen_pcd_135"
design = "design_135.json"

[vars]
results = "build/flow/results/ihp-sg13g2/kippen_pcd/base"

# The same layout as signoff/kippen_pcd.toml
[files]
synth = "$results/1_2_yosys.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# clk at 7.40 ns (135.1 MHz) in mode func; scan shift stays at 40 ns
[[mode]]
name = "func"
sdc = ["constraints/kippen_pcd.sdc"]
vars = { CLK_PERIOD_NS = "7.40" }

[[mode]]
name = "shift"
sdc = ["constraints/kippen_pcd.sdc"]
vars = { CLK_PERIOD_NS = "7.40" }

[[goal]]
figure = "period_ns"
max = 7.40

# Release 1.4's 23.559 mW scaled by the clock (8.51 / 7.40) plus 5%
# (specification, Speed grades)
[[goal]]
figure = "power_mw"
max = 28.5
