{
  "top": "acc_drain",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_sp_256x64.sv",
    "rtl/drain/drain_control.sv",
    "rtl/drain/drain_lane.sv",
    "rtl/drain/lane_feeder.sv",
    "rtl/drain/link_station.sv",
    "rtl/drain/param_table.sv",
    "rtl/drain/response_buffer.sv",
    "rtl/drain/result_packer.sv",
    "rtl/drain/acc_drain.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "rst_core",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "huia_acc_tb",
    "files": [
      "rtl/common/reset_sync.sv",
      "rtl/common/sync_2ff.sv",
      "rtl/common/sram_rf_128x64.sv",
      "rtl/slice/acc_bank.sv",
      "rtl/slice/band_tracker.sv",
      "rtl/slice/bank_arbiter.sv",
      "rtl/slice/beat_fifo.sv",
      "rtl/slice/beat_router.sv",
      "rtl/slice/clear_sweep.sv",
      "rtl/slice/drain_port.sv",
      "rtl/slice/link_sender.sv",
      "rtl/slice/acc_slice.sv",
      "rtl/top/ahb_slave.sv",
      "rtl/top/band_counter.sv",
      "rtl/top/drain_arbiter.sv",
      "rtl/top/drop_counter.sv",
      "rtl/top/layer_regs.sv",
      "rtl/top/reg_bridge_core.sv",
      "rtl/top/reg_bridge_fabric.sv",
      "rtl/top/scoreboard.sv",
      "rtl/top/station.sv",
      "rtl/top/huia_acc.sv",
      "tb/huia_tb_pkg.sv",
      "tb/huia_acc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_drain",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=backpressure",
      "+test=band_switch",
      "+test=end_slices",
      "+test=registers",
      "+test=collisions",
      "+test=random +seed=1",
      "+test=saturation"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/acc_drain_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
