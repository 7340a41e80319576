{
  "top": "atvd_channel",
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
    "rtl/channel/atvd_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.142,
      "target_ns": 7.142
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
      "tb/stream_store.sv",
      "tb/stream_source.sv",
      "tb/stream_check.sv",
      "tb/channel_bench.sv",
      "tb/atvd_channel_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "+test=start +reset_held +verilator+rand+reset+2 +verilator+seed+2",
      "+test=start +reset_held +verilator+rand+reset+2 +verilator+seed+18",
      "+test=agc_write"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/atvd/channel.py",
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
