{
  "top": "rpm_top",
  "files": [
    "rtl/rpm_sync.sv",
    "rtl/rpm_clock_gate.sv",
    "rtl/rpm_clock_mux.sv",
    "rtl/rpm_sram_tag.sv",
    "rtl/rpm_sram_vec.sv",
    "rtl/rpm_slice_req_queue.sv",
    "rtl/rpm_slice_upd_queue.sv",
    "rtl/rpm_slice_arbiter.sv",
    "rtl/rpm_slice_bank.sv",
    "rtl/rpm_slice_update.sv",
    "rtl/rpm_slice_walker.sv",
    "rtl/rpm_slice_lookup.sv",
    "rtl/rpm_slice.sv",
    "rtl/rpm_top_hash.sv",
    "rtl/rpm_top_round_robin.sv",
    "rtl/rpm_top_lookup_ingress.sv",
    "rtl/rpm_top_slice_dispatch.sv",
    "rtl/rpm_top_response.sv",
    "rtl/rpm_top_note_ingress.sv",
    "rtl/rpm_top_inv_merge.sv",
    "rtl/rpm_top_apb.sv",
    "rtl/rpm_top_regs.sv",
    "rtl/rpm_top_reset.sv",
    "rtl/rpm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rpm_tb",
    "files": [
      "model/rpm_ref_model.sv",
      "tb/rpm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=visibility",
      "+test=walk",
      "+test=replace",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=access_reset",
      "+test=registers",
      "+test=credits",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/rpm_ref_model.sv",
  "macros": [
    "rpm_slice",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rpm_top/config.mk",
    "sdc": [
      "constraints/rpm_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
