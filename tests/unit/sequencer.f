rtl/kp_pkg.sv
rtl/kp_timing_bus.sv
rtl/kp_clock_gate.sv
tb/cells/sg13g2_slgcp_1.sv
rtl/kp_sample_loader.sv
rtl/kp_sequencer.sv
tests/unit/sequencer_tb.sv
