{
  "top": "btbp",
  "files": [
    "rtl/btbp_pkg.sv",
    "rtl/btbp_sync.sv",
    "rtl/btbp_reset_sync.sv",
    "rtl/btbp_clock_gate.sv",
    "rtl/btbp_fill_buffer.sv",
    "rtl/btbp_slot_decode.sv",
    "rtl/btbp_predecode.sv",
    "rtl/btbp_compactor.sv",
    "rtl/btbp_install_queue.sv",
    "rtl/btbp_install_path.sv",
    "rtl/btbp_collar.sv",
    "rtl/btbp_sram_256x128.sv",
    "rtl/btbp_sram_256x64.sv",
    "rtl/btbp_bank.sv",
    "rtl/btbp_lookup.sv",
    "rtl/btbp_buffer.sv",
    "rtl/btbp_tracker.sv",
    "rtl/btbp_region_table.sv",
    "rtl/btbp_replay.sv",
    "rtl/btbp_l2_queue.sv",
    "rtl/btbp_footprint.sv",
    "rtl/btbp_mbist.sv",
    "rtl/btbp_reg_port.sv",
    "rtl/btbp_registers.sv",
    "rtl/btbp_register_block.sv",
    "rtl/btbp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "btbp_tb",
    "files": [
      "model/btbp_model.sv",
      "tb/btbp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=mbist_fault +ram_fault=u_bank5",
      "+test=bank_loop",
      "+test=refill",
      "+test=regions",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=registers",
      "+test=predecode",
      "+test=random +seed=1",
      "+test=footprint"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/btbp_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/btbp/setup.tcl",
    "sdc": [
      "constraints/btbp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and Evaluation of a History-Based Tag-Comparison Cache"
    ]
  }
}
