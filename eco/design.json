{
  "top": "chipkill_slice",
  "files": [
    "build/eco/src/rtl/chipkill_gf_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/sync_cell.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/correction_lane.sv",
    "build/eco/src/rtl/chipkill_decoder.sv",
    "build/eco/src/rtl/merge_encoder.sv",
    "build/eco/src/rtl/reservation_table.sv",
    "build/eco/src/rtl/tag_queue.sv",
    "build/eco/src/rtl/slice_control.sv",
    "build/eco/src/rtl/write_queue.sv",
    "build/eco/src/rtl/read_queue.sv",
    "build/eco/src/rtl/link_ingress.sv",
    "build/eco/src/rtl/link_egress.sv",
    "build/eco/src/rtl/error_counters.sv",
    "build/eco/src/rtl/ahb_registers.sv",
    "build/eco/src/rtl/chipkill_slice.sv"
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
      "build/eco/src/model/chipkill_model_pkg.sv",
      "build/eco/src/tb/chipkill_tb_pkg.sv",
      "build/eco/src/tb/chipkill_slice_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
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
      "+test=registers +errors",
      "+test=test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/chipkill_model_pkg.sv",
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
