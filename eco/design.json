{
  "top": "gemv_engine",
  "files": [
    "build/eco/src/rtl/sram_256x128.sv",
    "build/eco/src/rtl/sram_256x32.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/stream_input.sv",
    "build/eco/src/rtl/stream_buffer.sv",
    "build/eco/src/rtl/chunk_table.sv",
    "build/eco/src/rtl/chunk_fetch.sv",
    "build/eco/src/rtl/code_limits.sv",
    "build/eco/src/rtl/table_decoder.sv",
    "build/eco/src/rtl/lane_crossbar.sv",
    "build/eco/src/rtl/activation_tile.sv",
    "build/eco/src/rtl/mac_array.sv",
    "build/eco/src/rtl/group_scale.sv",
    "build/eco/src/rtl/fp32_adder.sv",
    "build/eco/src/rtl/accumulator.sv",
    "build/eco/src/rtl/slice_ctrl.sv",
    "build/eco/src/rtl/gemv_slice.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/weight_distributor.sv",
    "build/eco/src/rtl/act_banks.sv",
    "build/eco/src/rtl/tile_broadcast.sv",
    "build/eco/src/rtl/result_drain.sv",
    "build/eco/src/rtl/reg_port.sv",
    "build/eco/src/rtl/reg_file.sv",
    "build/eco/src/rtl/job_ctrl.sv",
    "build/eco/src/rtl/gemv_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "gemv_engine_tb",
    "files": [
      "build/eco/src/tb/gemv_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=k32_m1024",
      "+test=m64_k8192",
      "+test=segments",
      "+test=codes",
      "+test=uneven",
      "+test=errors",
      "+test=stalls",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=idle",
      "+test=stream_wait"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/gemv_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "gemv_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gemv_engine/setup.tcl",
    "sdc": [
      "constraints/gemv_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_weights_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
