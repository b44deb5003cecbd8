{
  "top": "chipkill_slice",
  "files": [
    "build/mended/src/rtl/chipkill_gf_pkg.sv",
    "build/mended/src/rtl/clock_gate.sv",
    "build/mended/src/rtl/clock_mux.sv",
    "build/mended/src/rtl/sync_cell.sv",
    "build/mended/src/rtl/reset_sync.sv",
    "build/mended/src/rtl/correction_lane.sv",
    "build/mended/src/rtl/chipkill_decoder.sv",
    "build/mended/src/rtl/merge_encoder.sv",
    "build/mended/src/rtl/reservation_table.sv",
    "build/mended/src/rtl/tag_queue.sv",
    "build/mended/src/rtl/slice_control.sv",
    "build/mended/src/rtl/write_queue.sv",
    "build/mended/src/rtl/read_queue.sv",
    "build/mended/src/rtl/link_ingress.sv",
    "build/mended/src/rtl/link_egress.sv",
    "build/mended/src/rtl/error_counters.sv",
    "build/mended/src/rtl/ahb_registers.sv",
    "build/mended/src/rtl/chipkill_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_lnk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "build/mended/src/model/chipkill_model_pkg.sv",
      "build/mended/src/tb/chipkill_tb_pkg.sv",
      "build/mended/src/tb/chipkill_slice_tb.sv"
    ],
    "inc": [
      "build/mended/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=0.909 +link_period_ns=0.909",
      "+test=devices +period_ns=0.909 +link_period_ns=0.909",
      "+test=poison +then=flush_sweep +period_ns=0.909 +link_period_ns=0.909",
      "+test=writes +then=close_mid_line +period_ns=0.909 +link_period_ns=0.909",
      "+test=reorder +then=close_poisoned +period_ns=0.909 +link_period_ns=0.915",
      "+test=backpressure +period_ns=0.909 +link_period_ns=0.909",
      "+test=refused +then=reset_slot_edge +period_ns=0.909 +link_period_ns=0.909",
      "+test=bad_slots +then=reset_flit_edge +period_ns=0.909 +link_period_ns=0.909",
      "+test=reset_core +then=snapshot_core_reset +period_ns=0.909 +link_period_ns=0.909",
      "+test=reset_link +period_ns=0.909 +link_period_ns=0.909",
      "+test=registers +errors +period_ns=0.909 +link_period_ns=0.909",
      "+test=test_mode +then=snapshot_core_reset +period_ns=0.909 +link_period_ns=0.909"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/mended/src/model/chipkill_model_pkg.sv",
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
