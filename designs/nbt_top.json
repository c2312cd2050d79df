{
  "top": "nbt_top",
  "files": [
    "rtl/nbt_clock_gate.v",
    "rtl/nbt_amplitude_update.v",
    "rtl/nbt_group_config.v",
    "rtl/nbt_phase_detector.v",
    "rtl/nbt_prediction.v",
    "rtl/nbt_ram_1p_256x64.v",
    "rtl/nbt_ram_2p_256x32.v",
    "rtl/nbt_slot_sequencer.v",
    "rtl/nbt_tone_engine.v",
    "rtl/nbt_coil_group.v",
    "rtl/nbt_core_registers.v",
    "rtl/nbt_frame_sequencer.v",
    "rtl/nbt_frequency_history.v",
    "rtl/nbt_init_sweep.v",
    "rtl/nbt_loop_combiner.v",
    "rtl/nbt_loop_filter.v",
    "rtl/nbt_loop_memory.v",
    "rtl/nbt_phasor_generator.v",
    "rtl/nbt_request_handshake.v",
    "rtl/nbt_register_block.v",
    "rtl/nbt_reset_sync.v",
    "rtl/nbt_reset_control.v",
    "rtl/nbt_stream_input.v",
    "rtl/nbt_stream_output.v",
    "rtl/nbt_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "axi_clk",
      "period_ns": 14.284,
      "target_ns": 14.284
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nbt_tb",
    "files": [
      "tb/nbt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=offset",
      "+test=ramp",
      "+test=strong_weak",
      "+test=saturation",
      "+test=idle",
      "+test=framing",
      "+test=backpressure",
      "+test=registers",
      "+test=resets",
      "+test=phasor",
      "+test=round_trip"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nbt_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "nbt_coil_group"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/nbt_top/config.mk",
    "sdc": [
      "constraints/nbt_top.sdc"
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
