{
  "top": "nbt_coil_group",
  "files": [
    "build/g160/source/rtl/nbt_amplitude_update.v",
    "build/g160/source/rtl/nbt_clock_gate.v",
    "build/g160/source/rtl/nbt_group_config.v",
    "build/g160/source/rtl/nbt_phase_detector.v",
    "build/g160/source/rtl/nbt_prediction.v",
    "build/g160/source/rtl/nbt_ram_1p_256x64.v",
    "build/g160/source/rtl/nbt_ram_2p_256x32.v",
    "build/g160/source/rtl/nbt_slot_sequencer.v",
    "build/g160/source/rtl/nbt_tone_engine.v",
    "build/g160/source/rtl/nbt_coil_group.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.25,
      "target_ns": 6.25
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
      "build/g160/source/tb/nbt_coil_group_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +period_ns=6.25",
      "+test=strong_weak +period_ns=6.25",
      "+test=saturation +period_ns=6.25",
      "+test=idle +period_ns=6.25",
      "+test=tones +period_ns=6.25",
      "+test=release +period_ns=6.25",
      "+test=resets +period_ns=6.25",
      "+test=history +period_ns=6.25"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/g160/source/model/nbt_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/nbt_coil_group/g160.mk",
    "sdc": [
      "constraints/nbt_coil_group_g160.sdc"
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
