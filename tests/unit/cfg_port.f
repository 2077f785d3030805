rtl/kp_sync.sv
rtl/kp_reset_sync.sv
rtl/kp_clock_gate.sv
tb/cells/sg13g2_slgcp_1.sv
rtl/kp_cfg_port.sv
rtl/kp_regs.sv
tests/unit/tb_cfg_port.sv
