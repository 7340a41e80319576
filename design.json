{
  "top": "mapocho_atvd",
  "files": [
    "rtl/common/sram_1p_512x32.sv",
    "rtl/common/sram_2p_512x32.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_inverter.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/channel/ch_agc.sv",
    "rtl/channel/ch_audio.sv",
    "rtl/channel/ch_config_register.sv",
    "rtl/channel/ch_equalizer.sv",
    "rtl/channel/ch_gcr.sv",
    "rtl/channel/ch_linepll.sv",
    "rtl/channel/ch_mixer.sv",
    "rtl/channel/ch_regs.sv",
    "rtl/channel/ch_resampler.sv",
    "rtl/channel/ch_sine_rom.sv",
    "rtl/channel/ch_sync.sv",
    "rtl/channel/ch_vsb.sv",
    "rtl/channel/atvd_channel.sv",
    "rtl/top/top_corr.sv",
    "rtl/top/top_corr_lane.sv",
    "rtl/top/top_corr_peaks.sv",
    "rtl/top/top_corr_reference.sv",
    "rtl/top/top_io.sv",
    "rtl/top/top_irq.sv",
    "rtl/top/top_regbus.sv",
    "rtl/top/top_regport.sv",
    "rtl/top/mapocho_atvd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mapocho_atvd_tb",
    "files": [
      "tb/stream_store.sv",
      "tb/stream_source.sv",
      "tb/stream_check.sv",
      "tb/mapocho_atvd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=paced",
      "+test=echoes",
      "+test=regmap",
      "+test=sweep",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+1",
      "+test=limits",
      "+test=loops_off",
      "+test=moves",
      "+test=gcr_window"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/atvd/correlator.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "atvd_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mapocho_atvd/setup.tcl",
    "sdc": [
      "constraints/mapocho_atvd/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_correlator_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Signal Processing Requirements for WiMAX (802.16e) Base Station, section 2.3.1"
    ]
  }
}
