{
  "top": "chipkill_slice",
  "files": [
    "rtl/chipkill_gf_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/correction_lane.sv",
    "rtl/chipkill_decoder.sv",
    "rtl/merge_encoder.sv",
    "rtl/reservation_table.sv",
    "rtl/tag_queue.sv",
    "rtl/slice_control.sv",
    "rtl/write_queue.sv",
    "rtl/read_queue.sv",
    "rtl/link_ingress.sv",
    "rtl/link_egress.sv",
    "rtl/error_counters.sv",
    "rtl/ahb_registers.sv",
    "rtl/chipkill_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_lnk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_fab",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_lnk_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chipkill_slice_tb",
    "files": [
      "model/chipkill_model_pkg.sv",
      "tb/chipkill_tb_pkg.sv",
      "tb/chipkill_slice_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=devices",
      "+test=poison",
      "+test=writes",
      "+test=reorder +link_period_ns=1.007",
      "+test=backpressure",
      "+test=refused",
      "+test=bad_slots",
      "+test=reset_core",
      "+test=reset_link",
      "+test=registers",
      "+test=test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/chipkill_model_pkg.sv",
  "macros": [
    "ram_1w1r_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dfi_lines_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
