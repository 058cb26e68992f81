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
      "TBD"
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
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/l1d_ref.sv",
  "macros": [
    "fakeram_32x46",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l1d_slice/config.mk",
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