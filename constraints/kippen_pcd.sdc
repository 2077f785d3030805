# Kippen-PCD timing constraints

# SIGNOFF_MODE selects the mode: func or shift. The layout flow runs func.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} else {
  error "kippen_pcd.sdc: SIGNOFF_MODE is not set (func or shift)"
}
if {$mode ni {func shift}} {
  error "kippen_pcd.sdc: unknown mode '$mode' (func or shift)"
}

# Clocks
# CLK_PERIOD_NS gives clk's period in mode func: 8.51 ns at the
# specification's speed and 7.40 ns at the 135 MHz grade (specification,
# Speed grades). Scan shift runs at 40 ns in both.
if {[info exists ::env(CLK_PERIOD_NS)]} {
  set clk_func_period $::env(CLK_PERIOD_NS)
} elseif {[info exists ::CLK_PERIOD_NS]} {
  set clk_func_period $::CLK_PERIOD_NS
} else {
  error "kippen_pcd.sdc: CLK_PERIOD_NS is not set (8.51 or 7.40)"
}
if {![string is double -strict $clk_func_period] || $clk_func_period < 7.40 || $clk_func_period > 8.51} {
  error "kippen_pcd.sdc: CLK_PERIOD_NS '$clk_func_period' lies outside 7.40 to 8.51 ns"
}
if {$mode eq "func"} {
  set clk_period $clk_func_period
} else {
  set clk_period 40.0
}
set reg_clk_period 40.0

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Mode
# test_mode bypasses the reset synchronizers and scan_en selects the scan
# inputs of every flip-flop and opens every clock gate. Both are static
# within a mode, so they are held at the mode's values.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_ports [at_mean_arrival clk]
set reg_clk_ports [at_mean_arrival reg_clk]

# Samples
set samples [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_input_delay {*}$clk_ports -max 3.8 $samples
set_input_delay {*}$clk_ports -min 0.0 $samples

# Reports
set reports [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$clk_ports -max 4.2 $reports
set_output_delay {*}$clk_ports -min 0.0 $reports

# Timing bus
set timing_in [get_ports {tbi_pulse tbi_cpi tbi_wave[*]}]
set timing_out [get_ports {tbo_pulse tbo_cpi tbo_wave[*]}]
set_input_delay {*}$clk_ports -max 3.0 $timing_in
set_input_delay {*}$clk_ports -min 0.0 $timing_in
set_output_delay {*}$clk_ports -max 3.0 $timing_out
set_output_delay {*}$clk_ports -min 0.0 $timing_out

# Register port
set port_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set port_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_clk_ports -max 16.0 $port_in
set_input_delay {*}$reg_clk_ports -min 0.0 $port_in
set_output_delay {*}$reg_clk_ports -max 16.0 $port_out
set_output_delay {*}$reg_clk_ports -min 0.0 $port_out

# Scan chains
# Chains 0 to 7 shift on clk and chain 8 on reg_clk. Each scan port gets a
# quarter of its clock's period outside the block.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_ports -max [expr {$clk_period / 4}] $clk_scan_in
set_input_delay {*}$clk_ports -min 0.0 $clk_scan_in
set_output_delay {*}$clk_ports -max [expr {$clk_period / 4}] $clk_scan_out
set_output_delay {*}$clk_ports -min 0.0 $clk_scan_out
set_input_delay {*}$reg_clk_ports -max [expr {$reg_clk_period / 4}] [get_ports {scan_in[8]}]
set_input_delay {*}$reg_clk_ports -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$reg_clk_ports -max [expr {$reg_clk_period / 4}] [get_ports {scan_out[8]}]
set_output_delay {*}$reg_clk_ports -min 0.0 [get_ports {scan_out[8]}]

# Resets
# rst_n and reg_rst_n assert asynchronously and are released through
# kp_reset_sync (or held by the tester in shift mode), so their paths are
# bounded by one period of their own clock and have no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $reg_clk_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Register-port crossing
set sync_inputs [get_pins {*.u_*_sync.stage1*/D}]
set request_fields [get_cells {u_cfg_port.hold_*}]
set read_data [get_cells {u_cfg_port.rdata_hold*}]

# The request level enters clk through a two-stage kp_sync. Its delay is
# bounded by one clk period, so the level settles before the second stage
# samples it, and hold is not checked on an asynchronous crossing.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to $sync_inputs
set_false_path -hold -from [get_clocks reg_clk] -to $sync_inputs

# The acknowledge level and the compute-reset status level enter reg_clk
# through two-stage kp_syncs, bounded by one reg_clk period for the same
# reason.
set_max_delay $reg_clk_period -ignore_clock_latency -from [get_clocks clk] -to $sync_inputs
set_false_path -hold -from [get_clocks clk] -to $sync_inputs

# The request fields are held from the rise of the request until the
# acknowledge, and the compute side captures them two clk cycles after the
# request reaches its synchronizer. One clk period bounds their skew
# against the request level.
set_max_delay $clk_period -ignore_clock_latency -from $request_fields -to [get_clocks clk]
set_false_path -hold -from $request_fields -to [get_clocks clk]

# The read data is held from the rise of the acknowledge, and the register
# side captures it two reg_clk cycles after the acknowledge reaches its
# synchronizer. One reg_clk period bounds its skew against the acknowledge.
set_max_delay $reg_clk_period -ignore_clock_latency -from $read_data -to [get_clocks reg_clk]
set_false_path -hold -from $read_data -to [get_clocks reg_clk]
