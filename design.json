{
  "top": "kippen_pcd",
  "files": [
    "rtl/kp_pkg.sv",
    "rtl/kp_sync.sv",
    "rtl/kp_reset_sync.sv",
    "rtl/kp_clock_gate.sv",
    "rtl/kp_sram_2p_256x32.sv",
    "rtl/kp_sram_1p_256x48.sv",
    "rtl/kp_sram_1p_512x64.sv",
    "rtl/kp_timing_bus.sv",
    "rtl/kp_sample_loader.sv",
    "rtl/kp_sequencer.sv",
    "rtl/kp_work_banks.sv",
    "rtl/kp_twiddle_rom.sv",
    "rtl/kp_cmul.sv",
    "rtl/kp_rtu.sv",
    "rtl/kp_replica_ram.sv",
    "rtl/kp_ct_writer.sv",
    "rtl/kp_ct_banks.sv",
    "rtl/kp_doppler.sv",
    "rtl/kp_cfar.sv",
    "rtl/kp_cfg_port.sv",
    "rtl/kp_regs.sv",
    "rtl/kippen_pcd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kippen_pcd_tb",
    "files": [
      "tb/kippen_pcd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=barker",
      "+test=pair",
      "+test=saturation",
      "+test=cfar_edges",
      "+test=jitter",
      "+test=pri8000",
      "+test=regs",
      "+test=resets",
      "+test=framing",
      "+test=port_reset",
      "+test=replica_busy"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kp_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kippen_pcd.sdc"
    ]
  },
  "goal": {
    "figure": "bench_range_line_cycles",
    "claimed": 2400
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
