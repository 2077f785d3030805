rtl/kp_pkg.sv
rtl/kp_timing_bus.sv
rtl/kp_sample_loader.sv
rtl/kp_sequencer.sv
tests/unit/sequencer_tb.sv
