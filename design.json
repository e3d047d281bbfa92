{
  "top": "umber_srr",
  "files": [
    "rtl/srr_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sync_cell.sv",
    "rtl/pipe/bank_select.sv",
    "rtl/pipe/fill_writer.sv",
    "rtl/pipe/footprint.sv",
    "rtl/pipe/lod_clamp.sv",
    "rtl/pipe/miss_queue.sv",
    "rtl/pipe/pipe_bist.sv",
    "rtl/pipe/quad_input.sv",
    "rtl/pipe/quad_output.sv",
    "rtl/pipe/residency_bank.sv",
    "rtl/pipe/slot_table.sv",
    "rtl/pipe/srr_pipe.sv",
    "rtl/pipe/tag_compare.sv",
    "rtl/pipe/tap_merge.sv",
    "rtl/top/apb_bridge.sv",
    "rtl/top/control_regs.sv",
    "rtl/top/fill_router.sv",
    "rtl/top/mbist_controller.sv",
    "rtl/top/residency_store.sv",
    "rtl/top/slot_broadcast.sv",
    "rtl/top/store_bank.sv",
    "rtl/top/store_bist.sv",
    "rtl/top/umber_srr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "tclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "trst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "prst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "umber_srr_tb",
    "files": [
      "models/fakeregfile_128x64.v",
      "models/fakeram_256x128.v",
      "tb/srr_ref_pkg.sv",
      "tb/umber_srr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=virus",
      "+test=trilinear",
      "+test=coherence",
      "+test=reset",
      "+test=reset_apb",
      "+test=apb",
      "+test=bist",
      "+test=rebind",
      "+test=edge",
      "+test=random",
      "+test=fill"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/srr_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "srr_pipe"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/umber_srr/config.tcl",
    "sdc": [
      "constraints/umber_srr.func.sdc"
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
