# Kippen-PCD sign-off configuration of the metal-only ECO
include = ["signoff/kippen_pcd.limits.toml", "signoff/kippen_pcd_parts.toml"]
name = "kippen_pcd_eco"
design = "build/eco/src/design.json"

[vars]
base = "build/flow/results/ihp-sg13g2/kippen_pcd/base"
results = "build/flow/results/ihp-sg13g2/kippen_pcd/eco"

# The netlist of the patched RTL, which the ECO'd layout must equal
[files]
synth = "build/flow/synth/eco/synth.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# Only metal and via layers change: every cell of the base stays where it
# is, and the patch rewires spare cells. The grid's own layers stay as
# they are.
[frozen]
start = "$base/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change on the base layout as taped out"

# A change is signed off at the specification's clk period
[[mode]]
name = "func"
sdc = ["constraints/kippen_pcd.sdc"]
vars = { CLK_PERIOD_NS = "8.51" }

[[mode]]
name = "shift"
sdc = ["constraints/kippen_pcd.sdc"]
vars = { CLK_PERIOD_NS = "8.51" }

[[goal]]
figure = "power_mw"
max = 25.7
