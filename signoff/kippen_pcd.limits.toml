# Kippen-PCD sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"
# Planned size: about 33,000 cells as placed (requirements)
cells = 33000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.8]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rpt_*"
modes = ["func"]
output_ns = [0.0, 4.2]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "tbi_*"
modes = ["func"]
input_ns = [0.0, 3.0]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "tbo_*"
modes = ["func"]
output_ns = [0.0, 3.0]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "reg_req"
modes = ["func"]
input_ns = [0.0, 16.0]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "reg_we"
modes = ["func"]
input_ns = [0.0, 16.0]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "reg_addr*"
modes = ["func"]
input_ns = [0.0, 16.0]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "reg_wdata*"
modes = ["func"]
input_ns = [0.0, 16.0]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "reg_ack"
modes = ["func"]
output_ns = [0.0, 16.0]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "reg_rdata*"
modes = ["func"]
output_ns = [0.0, 16.0]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_range_line_cycles"
max = 2400

[[goal]]
figure = "bench_report_latency_cycles"
max = 12000

# Outline fixed at RTL freeze: 2,074.92 um by 1,299.825 um, from 53%
# starting utilization at about 1.6 to 1
[[goal]]
figure = "die_area_um2"
max = 2697033
