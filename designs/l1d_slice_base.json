{
  "top": "l1d_slice",
  "files": [
    "build/ports/source/rtl/l1d_pkg.sv",
    "build/ports/source/rtl/l1d_clock_gate.sv",
    "build/ports/source/rtl/l1d_sync.sv",
    "build/ports/source/rtl/l1d_tag_ram.sv",
    "build/ports/source/rtl/l1d_data_ram.sv",
    "build/ports/source/rtl/l1d_slice_in.sv",
    "build/ports/source/rtl/l1d_tag_stage.sv",
    "build/ports/source/rtl/l1d_data_stage.sv",
    "build/ports/source/rtl/l1d_miss_queue.sv",
    "build/ports/source/rtl/l1d_store_queue.sv",
    "build/ports/source/rtl/l1d_fill_ctrl.sv",
    "build/ports/source/rtl/l1d_sweep.sv",
    "build/ports/source/rtl/l1d_replace.sv",
    "build/ports/source/rtl/l1d_macro_arb.sv",
    "build/ports/source/rtl/l1d_slice.sv"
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
      "build/ports/source/rtl/l1d_spine_select.sv",
      "build/ports/source/rtl/l1d_arbiter.sv",
      "build/ports/source/rtl/l1d_lsu_port.sv",
      "build/ports/source/rtl/l1d_req_xbar.sv",
      "build/ports/source/rtl/l1d_epoch_mgr.sv",
      "build/ports/source/rtl/l1d_rsp_xbar.sv",
      "build/ports/source/rtl/l1d_l2_arb.sv",
      "build/ports/source/rtl/l1d_fill_router.sv",
      "build/ports/source/rtl/l1d_ahb_regs.sv",
      "build/ports/source/rtl/l1d_perf_counters.sv",
      "build/ports/source/rtl/l1d.sv",
      "build/ports/source/model/l1d_ref.sv",
      "build/ports/source/tb/l1d_bench_pkg.sv",
      "build/ports/source/tb/l1d_lsu_driver.sv",
      "build/ports/source/tb/l1d_l2_model.sv",
      "build/ports/source/tb/l1d_scoreboard.sv",
      "build/ports/source/tb/l1d_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/ports/source/tests/cases"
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
      "+test=reset_fabric,reset_both,reset_ready,sweep_latency",
      "+test=parity",
      "+test=cases",
      "+test=hold_traffic,hold_reads,hold_bounds,hold_back_to_back,hold_resets,hold_others,unmapped"
    ],
    "instance": "dut.u_slice_0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/ports/source/model/l1d_ref.sv",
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
