{
  "top": "nbt_coil_group",
  "files": [
    "rtl/nbt_amplitude_update.v",
    "rtl/nbt_clock_gate.v",
    "rtl/nbt_group_config.v",
    "rtl/nbt_phase_detector.v",
    "rtl/nbt_prediction.v",
    "rtl/nbt_ram_1p_256x64.v",
    "rtl/nbt_ram_2p_256x32.v",
    "rtl/nbt_slot_sequencer.v",
    "rtl/nbt_tone_engine.v",
    "rtl/nbt_coil_group.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "nbt_coil_group_tb",
    "files": [
      "tb/nbt_coil_group_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=strong_weak",
      "+test=saturation",
      "+test=idle",
      "+test=tones",
      "+test=release",
      "+test=resets",
      "+test=history"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nbt_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/nbt_coil_group/config.mk",
    "sdc": [
      "constraints/nbt_coil_group.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
