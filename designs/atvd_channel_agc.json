{
  "top": "atvd_channel",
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
    "build/atvd_channel_agc/src/rtl/channel/atvd_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.692,
      "target_ns": 7.692
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "atvd_channel_tb",
    "files": [
      "build/atvd_channel_agc/src/tb/stream_store.sv",
      "build/atvd_channel_agc/src/tb/stream_source.sv",
      "build/atvd_channel_agc/src/tb/stream_check.sv",
      "build/atvd_channel_agc/src/tb/channel_bench.sv",
      "build/atvd_channel_agc/src/tb/atvd_channel_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/atvd_channel_agc/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=paced",
      "+test=sound_26db",
      "+test=regmap",
      "+test=gcr_a",
      "+test=gcr_b",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+3",
      "+test=late",
      "+test=start +verilator+rand+reset+2 +verilator+seed+4",
      "+test=start +verilator+rand+reset+2 +verilator+seed+8",
      "+test=start +verilator+rand+reset+2 +verilator+seed+10"
    ],
    "defines": [
      "CASES_DIR=\"build/atvd_channel_agc/src/tests/cases/\""
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/atvd_channel_agc/src/model/atvd/channel.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/atvd_channel/setup.tcl",
    "sdc": [
      "constraints/atvd_channel/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
