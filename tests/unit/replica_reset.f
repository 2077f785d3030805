+define+FUNCTIONAL
rtl/kp_pkg.sv
rtl/kp_sync.sv
rtl/kp_reset_sync.sv
rtl/kp_clock_gate.sv
rtl/kp_sram_2p_256x32.sv
rtl/kp_sram_1p_256x48.sv
rtl/kp_sram_1p_512x64.sv
rtl/kp_timing_bus.sv
rtl/kp_sample_loader.sv
rtl/kp_sequencer.sv
rtl/kp_work_banks.sv
rtl/kp_twiddle_rom.sv
rtl/kp_cmul.sv
rtl/kp_rtu.sv
rtl/kp_replica_ram.sv
rtl/kp_ct_writer.sv
rtl/kp_ct_banks.sv
rtl/kp_doppler.sv
rtl/kp_cfar.sv
rtl/kp_cfg_port.sv
rtl/kp_regs.sv
rtl/kippen_pcd.sv
tb/cells/sg13g2_slgcp_1.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
tests/unit/tb_replica_reset.sv
