{
  "top": "lre_array",
  "files": [
    "rtl/lre_pkg.sv",
    "rtl/lre_engine_pkg.sv",
    "rtl/lre_clock_gate.sv",
    "rtl/lre_gated_reg.sv",
    "rtl/lre_sram_256x64.sv",
    "rtl/lre_sram_64x256.sv",
    "rtl/lre_ring.sv",
    "rtl/lre_flight_map.sv",
    "rtl/lre_range_buffer.sv",
    "rtl/lre_sent_port.sv",
    "rtl/lre_walk_floor.sv",
    "rtl/lre_walk.sv",
    "rtl/lre_lane_setup.sv",
    "rtl/lre_compare_row.sv",
    "rtl/lre_step_accumulate.sv",
    "rtl/lre_frame_update.sv",
    "rtl/lre_timer_scan.sv",
    "rtl/lre_event_queue.sv",
    "rtl/lre_engine.sv",
    "rtl/lre_sync.sv",
    "rtl/lre_reset_sync.sv",
    "rtl/lre_reset_fanout.sv",
    "rtl/lre_skid_buffer.sv",
    "rtl/lre_link_register.sv",
    "rtl/lre_output_stage.sv",
    "rtl/lre_field_splitter.sv",
    "rtl/lre_field_classifier.sv",
    "rtl/lre_range_builder.sv",
    "rtl/lre_ack_decoder.sv",
    "rtl/lre_range_steer.sv",
    "rtl/lre_event_pair.sv",
    "rtl/lre_event_final.sv",
    "rtl/lre_event_merge.sv",
    "rtl/lre_counters.sv",
    "rtl/lre_axi_regs.sv",
    "rtl/lre_timebase.sv",
    "rtl/lre_array.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.4094,
      "target_ns": 2.4094
    },
    {
      "port": "time_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "time_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lre_array_tb",
    "files": [
      "model/lre_ref_model.sv",
      "tb/lre_array_bench_pkg.sv",
      "tb/lre_array_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=spaces",
      "+test=decoder",
      "+test=one_cycle_range",
      "+test=time_threshold",
      "+test=connections",
      "+test=reset_alone",
      "+test=reset_minimum",
      "+test=backpressure",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/lre_ref_model.sv",
  "macros": [
    "lre_engine",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lre_array/setup.tcl",
    "sdc": [
      "constraints/lre_array.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ranges_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
