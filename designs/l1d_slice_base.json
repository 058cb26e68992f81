{
  "top": "l1d_slice",
  "files": [
    "rtl/l1d_pkg.sv",
    "rtl/l1d_clock_gate.sv",
    "rtl/l1d_sync.sv",
    "rtl/l1d_tag_ram.sv",
    "rtl/l1d_data_ram.sv",
    "rtl/l1d_slice_in.sv",
    "rtl/l1d_tag_stage.sv",
    "rtl/l1d_data_stage.sv",
    "rtl/l1d_miss_queue.sv",
    "rtl/l1d_store_queue.sv",
    "rtl/l1d_fill_ctrl.sv",
    "rtl/l1d_sweep.sv",
    "rtl/l1d_replace.sv",
    "rtl/l1d_macro_arb.sv",
    "rtl/l1d_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "l1d_tb",
    "files": [
      "rtl/l1d_spine_select.sv",
      "rtl/l1d_arbiter.sv",
      "rtl/l1d_lsu_port.sv",
      "rtl/l1d_req_xbar.sv",
      "rtl/l1d_epoch_mgr.sv",
      "rtl/l1d_rsp_xbar.sv",
      "rtl/l1d_l2_arb.sv",
      "rtl/l1d_fill_router.sv",
      "rtl/l1d_ahb_regs.sv",
      "rtl/l1d_perf_counters.sv",
      "rtl/l1d.sv",
      "model/l1d_ref.sv",
      "tb/l1d_bench_pkg.sv",
      "tb/l1d_lsu_driver.sv",
      "tb/l1d_l2_model.sv",
      "tb/l1d_scoreboard.sv",
      "tb/l1d_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=miss",
      "+test=store",
      "+test=order",
      "+test=epoch",
      "+test=fill_race",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=parity",
      "+test=cases"
    ],
    "instance": "dut.u_slice_0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/l1d_ref.sv",
  "macros": [
    "fakeram_32x46",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l1d_slice_base/config.mk",
    "sdc": [
      "constraints/l1d_slice_func.sdc",
      "constraints/l1d_slice_shift.sdc"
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
