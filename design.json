{
  "top": "rename_unit",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/bank_sram.sv",
    "rtl/reset_control.sv",
    "rtl/tag_free_list.sv",
    "rtl/rename_stage.sv",
    "rtl/map_slice.sv",
    "rtl/register_map.sv",
    "rtl/bank_allocator.sv",
    "rtl/operand_read.sv",
    "rtl/commit_map.sv",
    "rtl/event_counters.sv",
    "rtl/axi_regs.sv",
    "rtl/rename_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "aclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rename_unit_tb",
    "files": [
      "sim/fakeregfile_64x64.sv",
      "tb/rename_ref.sv",
      "tb/rename_unit_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload3",
      "+test=rate",
      "+test=random",
      "+test=reserve",
      "+test=flush",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_core_ports",
      "+test=protocol",
      "+test=axi",
      "+test=starve"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rename_ref.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rename_unit/setup.tcl",
    "sdc": [
      "constraints/rename_unit_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rename_gps",
    "claimed": 3.2
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "RISC versus CISC: a tale of two chips"
    ]
  }
}
