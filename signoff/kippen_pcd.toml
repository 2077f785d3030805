# Kippen-PCD sign-off configuration
include = ["signoff/kippen_pcd.limits.toml", "signoff/kippen_pcd_parts.toml"]
design = "design.json"

[vars]
results = "build/flow/results/ihp-sg13g2/kippen_pcd/base"

[files]
synth = "$results/1_2_yosys.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"
