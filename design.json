{
  "top": "gemv_engine",
  "files": [
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/stream_input.sv",
    "rtl/stream_buffer.sv",
    "rtl/chunk_table.sv",
    "rtl/chunk_fetch.sv",
    "rtl/code_limits.sv",
    "rtl/table_decoder.sv",
    "rtl/lane_crossbar.sv",
    "rtl/activation_tile.sv",
    "rtl/mac_array.sv",
    "rtl/group_scale.sv",
    "rtl/fp32_adder.sv",
    "rtl/accumulator.sv",
    "rtl/slice_ctrl.sv",
    "rtl/gemv_slice.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/weight_distributor.sv",
    "rtl/act_banks.sv",
    "rtl/tile_broadcast.sv",
    "rtl/result_drain.sv",
    "rtl/reg_port.sv",
    "rtl/reg_file.sv",
    "rtl/job_ctrl.sv",
    "rtl/gemv_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.714, "target_ns": 0.714},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "gemv_engine_tb",
    "files": ["tb/gemv_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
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
  "model": "model/gemv_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "gemv_slice"],
  "platform": "asap7",
  "flow": {
    "config": "flow/gemv_engine/setup.tcl",
    "sdc": ["constraints/gemv_engine.func.sdc"]
  },
  "goal": {"figure": "bench_weights_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
