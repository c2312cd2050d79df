{
  "top": "nbt_top",
  "files": [
    "build/axi_release/140/source/rtl/nbt_clock_gate.v",
    "build/axi_release/140/source/rtl/nbt_amplitude_update.v",
    "build/axi_release/140/source/rtl/nbt_group_config.v",
    "build/axi_release/140/source/rtl/nbt_phase_detector.v",
    "build/axi_release/140/source/rtl/nbt_prediction.v",
    "build/axi_release/140/source/rtl/nbt_ram_1p_256x64.v",
    "build/axi_release/140/source/rtl/nbt_ram_2p_256x32.v",
    "build/axi_release/140/source/rtl/nbt_slot_sequencer.v",
    "build/axi_release/140/source/rtl/nbt_tone_engine.v",
    "build/axi_release/140/source/rtl/nbt_coil_group.v",
    "build/axi_release/140/source/rtl/nbt_core_registers.v",
    "build/axi_release/140/source/rtl/nbt_frame_sequencer.v",
    "build/axi_release/140/source/rtl/nbt_frequency_history.v",
    "build/axi_release/140/source/rtl/nbt_init_sweep.v",
    "build/axi_release/140/source/rtl/nbt_loop_combiner.v",
    "build/axi_release/140/source/rtl/nbt_loop_filter.v",
    "build/axi_release/140/source/rtl/nbt_loop_memory.v",
    "build/axi_release/140/source/rtl/nbt_phasor_generator.v",
    "build/axi_release/140/source/rtl/nbt_request_handshake.v",
    "build/axi_release/140/source/rtl/nbt_register_block.v",
    "build/axi_release/140/source/rtl/nbt_reset_sync.v",
    "build/axi_release/140/source/rtl/nbt_reset_control.v",
    "build/axi_release/140/source/rtl/nbt_stream_input.v",
    "build/axi_release/140/source/rtl/nbt_stream_output.v",
    "build/axi_release/140/source/rtl/nbt_top.v"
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
      "build/axi_release/140/source/tb/nbt_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/axi_release/140/source/tests/cases"
    ],
    "plusargs": [
      "+test=workload +cases=build/axi_release/140/source/tests/cases",
      "+test=offset +cases=build/axi_release/140/source/tests/cases",
      "+test=ramp +cases=build/axi_release/140/source/tests/cases",
      "+test=strong_weak +cases=build/axi_release/140/source/tests/cases",
      "+test=saturation +cases=build/axi_release/140/source/tests/cases",
      "+test=idle +cases=build/axi_release/140/source/tests/cases",
      "+test=framing +cases=build/axi_release/140/source/tests/cases",
      "+test=backpressure +cases=build/axi_release/140/source/tests/cases",
      "+test=registers +cases=build/axi_release/140/source/tests/cases",
      "+test=resets +cases=build/axi_release/140/source/tests/cases",
      "+test=phasor +cases=build/axi_release/140/source/tests/cases",
      "+test=round_trip +cases=build/axi_release/140/source/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/axi_release/140/source/model/nbt_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "nbt_coil_group"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/nbt_top/strip-9.mk",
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
