{
  "top": "mapocho_atvd",
  "files": [
    "build/atvd_channel_agc/src/rtl/common/sram_1p_512x32.sv",
    "build/atvd_channel_agc/src/rtl/common/sram_2p_512x32.sv",
    "build/atvd_channel_agc/src/rtl/common/clock_gate.sv",
    "build/atvd_channel_agc/src/rtl/common/sync_2ff.sv",
    "build/atvd_channel_agc/src/rtl/common/reset_sync.sv",
    "build/atvd_channel_agc/src/rtl/channel/ch_agc.sv",
    "build/atvd_channel_agc/src/rtl/channel/ch_audio.sv",
    "build/atvd_channel_agc/src/rtl/channel/ch_config_register.sv",
    "build/atvd_channel_agc/src/rtl/channel/ch_equalizer.sv",
    "build/atvd_channel_agc/src/rtl/channel/ch_gcr.sv",
    "build/atvd_channel_agc/src/rtl/channel/ch_linepll.sv",
    "build/atvd_channel_agc/src/rtl/channel/ch_mixer.sv",
    "build/atvd_channel_agc/src/rtl/channel/ch_regs.sv",
    "build/atvd_channel_agc/src/rtl/channel/ch_resampler.sv",
    "build/atvd_channel_agc/src/rtl/channel/ch_sine_rom.sv",
    "build/atvd_channel_agc/src/rtl/channel/ch_sync.sv",
    "build/atvd_channel_agc/src/rtl/channel/ch_vsb.sv",
    "build/atvd_channel_agc/src/rtl/channel/atvd_channel.sv",
    "build/atvd_channel_agc/src/rtl/top/top_corr.sv",
    "build/atvd_channel_agc/src/rtl/top/top_corr_lane.sv",
    "build/atvd_channel_agc/src/rtl/top/top_corr_peaks.sv",
    "build/atvd_channel_agc/src/rtl/top/top_corr_reference.sv",
    "build/atvd_channel_agc/src/rtl/top/top_io.sv",
    "build/atvd_channel_agc/src/rtl/top/top_irq.sv",
    "build/atvd_channel_agc/src/rtl/top/top_regbus.sv",
    "build/atvd_channel_agc/src/rtl/top/top_regport.sv",
    "build/atvd_channel_agc/src/rtl/top/mapocho_atvd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.692,
      "target_ns": 7.692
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
      "build/atvd_channel_agc/src/tb/stream_store.sv",
      "build/atvd_channel_agc/src/tb/stream_source.sv",
      "build/atvd_channel_agc/src/tb/stream_check.sv",
      "build/atvd_channel_agc/src/tb/mapocho_atvd_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/atvd_channel_agc/src/tests/cases"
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
      "+test=moves"
    ],
    "defines": [
      "CASES_DIR=\"build/atvd_channel_agc/src/tests/cases/\""
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/atvd_channel_agc/src/model/atvd/correlator.py",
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
