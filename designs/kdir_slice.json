{
  "top": "kdir_slice",
  "files": [
    "rtl/kdir_pkg.sv",
    "rtl/kdir_slice_pkg.sv",
    "rtl/kdir_clock_gate.sv",
    "rtl/kdir_home_engine.sv",
    "rtl/kdir_slice.sv",
    "rtl/kdir_slice_clear.sv",
    "rtl/kdir_slice_core_config.sv",
    "rtl/kdir_slice_ecc_check.sv",
    "rtl/kdir_slice_ecc_encode.sv",
    "rtl/kdir_slice_entry_check.sv",
    "rtl/kdir_slice_errors.sv",
    "rtl/kdir_slice_lru_array.sv",
    "rtl/kdir_slice_ring_node.sv",
    "rtl/kdir_spill_engine.sv",
    "rtl/kdir_sram.sv",
    "rtl/kdir_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_reset",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_reset",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "kdir_tb",
    "files": [
      "rtl/kdir_top_pkg.sv",
      "rtl/kdir.sv",
      "rtl/kdir_arbiter.sv",
      "rtl/kdir_arrival_order.sv",
      "rtl/kdir_crossbar_output.sv",
      "rtl/kdir_dispatch.sv",
      "rtl/kdir_hash.sv",
      "rtl/kdir_hold_check.sv",
      "rtl/kdir_hold_list.sv",
      "rtl/kdir_mask_core.sv",
      "rtl/kdir_port.sv",
      "rtl/kdir_port_queue.sv",
      "rtl/kdir_port_places.sv",
      "rtl/kdir_port_arbiter.sv",
      "rtl/kdir_reset_sync.sv",
      "rtl/kdir_result_buffer.sv",
      "rtl/kdir_result_select.sv",
      "rtl/kdir_ring_node.sv",
      "rtl/kdir_strip.sv",
      "rtl/kdir_table_bank.sv",
      "tb/kdir_tb_if.sv",
      "tb/kdir_tb_pkg.sv",
      "tb/kdir_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ordering",
      "+test=spill",
      "+test=errors",
      "+test=disables",
      "+test=table_full",
      "+test=credits",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0"
  },
  "spec": "doc/interface.rst",
  "model": "model/reference.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kdir_slice/config.mk",
    "sdc": [
      "flow/kdir_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
