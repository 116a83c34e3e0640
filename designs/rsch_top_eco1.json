{
  "top": "rsch_top",
  "files": [
    "build/rsch_top_eco1/src/rtl/common/rsch_pkg.sv",
    "build/rsch_top_eco1/src/rtl/common/rsch_clock_gate.sv",
    "build/rsch_top_eco1/src/rtl/common/rsch_fifo.sv",
    "build/rsch_top_eco1/src/rtl/common/rsch_ram_256x128.sv",
    "build/rsch_top_eco1/src/rtl/common/rsch_regfile_128x64.sv",
    "build/rsch_top_eco1/src/rtl/common/rsch_reset_sync.sv",
    "build/rsch_top_eco1/src/rtl/common/rsch_ring_bridge.sv",
    "build/rsch_top_eco1/src/rtl/common/rsch_ring_node.sv",
    "build/rsch_top_eco1/src/rtl/common/rsch_sync.sv",
    "build/rsch_top_eco1/src/rtl/slice/rsch_slice.sv",
    "build/rsch_top_eco1/src/rtl/slice/rsch_slice_input.sv",
    "build/rsch_top_eco1/src/rtl/slice/rsch_slice_output.sv",
    "build/rsch_top_eco1/src/rtl/slice/rsch_slice_parking.sv",
    "build/rsch_top_eco1/src/rtl/slice/rsch_slice_pipeline.sv",
    "build/rsch_top_eco1/src/rtl/slice/rsch_slice_table.sv",
    "build/rsch_top_eco1/src/rtl/slice/rsch_slice_window.sv",
    "build/rsch_top_eco1/src/rtl/top/rsch_egress.sv",
    "build/rsch_top_eco1/src/rtl/top/rsch_ingress.sv",
    "build/rsch_top_eco1/src/rtl/top/rsch_round_robin.sv",
    "build/rsch_top_eco1/src/rtl/top/rsch_router.sv",
    "build/rsch_top_eco1/src/rtl/top/rsch_router_arbiter.sv",
    "build/rsch_top_eco1/src/rtl/top/rsch_sensor_node.sv",
    "build/rsch_top_eco1/src/rtl/top/rsch_top.sv",
    "build/rsch_top_eco1/src/rtl/top/rsch_top_registers.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rsch_tb",
    "files": [
      "build/rsch_top_eco1/src/tb/rsch_tb_pkg.sv",
      "build/rsch_top_eco1/src/tb/rsch_tb.sv",
      "build/rsch_top_eco1/src/tb/rsch_tb_completion_sender.sv",
      "build/rsch_top_eco1/src/tb/rsch_tb_cores.sv",
      "build/rsch_top_eco1/src/tb/rsch_tb_event_source.sv",
      "build/rsch_top_eco1/src/tb/rsch_tb_release_receiver.sv",
      "build/rsch_top_eco1/src/tb/rsch_tb_ring_host.sv",
      "build/rsch_top_eco1/src/tb/rsch_tb_scoreboard.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=out_of_order",
      "+test=same_queue",
      "+test=hot_queue",
      "+test=stray_completion",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_core_reset",
      "+test=config",
      "+test=sensor",
      "+test=credit_limit"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/rsch_top_eco1/src/model/rsch_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "tv_sensor",
    "rsch_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rsch_top_eco1/config.mk",
    "sdc": [
      "flow/sdc/rsch_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}