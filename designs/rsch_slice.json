{
  "top": "rsch_slice",
  "files": [
    "rtl/common/rsch_pkg.sv",
    "rtl/common/rsch_clock_gate.sv",
    "rtl/common/rsch_fifo.sv",
    "rtl/common/rsch_regfile_128x64.sv",
    "rtl/common/rsch_reset_sync.sv",
    "rtl/common/rsch_ring_bridge.sv",
    "rtl/common/rsch_ring_node.sv",
    "rtl/common/rsch_sync.sv",
    "rtl/slice/rsch_slice.sv",
    "rtl/slice/rsch_slice_input.sv",
    "rtl/slice/rsch_slice_output.sv",
    "rtl/slice/rsch_slice_parking.sv",
    "rtl/slice/rsch_slice_pipeline.sv",
    "rtl/slice/rsch_slice_table.sv",
    "rtl/slice/rsch_slice_window.sv"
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
      "rtl/common/rsch_ram_256x128.sv",
      "rtl/top/rsch_egress.sv",
      "rtl/top/rsch_ingress.sv",
      "rtl/top/rsch_round_robin.sv",
      "rtl/top/rsch_router.sv",
      "rtl/top/rsch_router_arbiter.sv",
      "rtl/top/rsch_sensor_node.sv",
      "rtl/top/rsch_top.sv",
      "rtl/top/rsch_top_registers.sv",
      "tb/rsch_tb_pkg.sv",
      "tb/rsch_tb.sv",
      "tb/rsch_tb_completion_sender.sv",
      "tb/rsch_tb_cores.sv",
      "tb/rsch_tb_event_source.sv",
      "tb/rsch_tb_release_receiver.sv",
      "tb/rsch_tb_ring_host.sv",
      "tb/rsch_tb_scoreboard.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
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
  "model": "model/rsch_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rsch_slice/config.mk",
    "sdc": [
      "flow/sdc/rsch_slice.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}