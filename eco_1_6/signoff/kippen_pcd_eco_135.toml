# Kippen-PCD sign-off configuration of the metal-only ECO at the 135 MHz grade
include = ["signoff/kippen_pcd.limits.toml", "signoff/kippen_pcd_parts.toml"]
name = "kippen_pcd_eco_135"
design = "build/eco/src/design_135.json"

[vars]
base = "build/flow/results/ihp-sg13g2/kippen_pcd/base"
results = "build/flow/results/ihp-sg13g2/kippen_pcd/eco"

# The same ECO'd layout as signoff/kippen_pcd_eco.toml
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

# The grade's power goal (specification, Speed grades)
[[goal]]
figure = "power_mw"
max = 28.5
