rtl/kp_clock_gate.sv
tb/cells/sg13g2_slgcp_1.sv
rtl/kp_regs.sv
tests/unit/tb_regs.sv
