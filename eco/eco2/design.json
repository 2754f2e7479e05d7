{
  "top": "dec_top",
  "files": [
    "build/eco2/src/rtl/dec_clock_gate.sv",
    "build/eco2/src/rtl/dec_lane_marks.sv",
    "build/eco2/src/rtl/dec_lane_prefix.sv",
    "build/eco2/src/rtl/dec_lane_map.sv",
    "build/eco2/src/rtl/dec_lane_opcode.sv",
    "build/eco2/src/rtl/dec_lane_operands.sv",
    "build/eco2/src/rtl/dec_lane_class.sv",
    "build/eco2/src/rtl/dec_lane_align.sv",
    "build/eco2/src/rtl/dec_lane_outbuf.sv",
    "build/eco2/src/rtl/dec_lane.sv",
    "build/eco2/src/rtl/dec_sync.sv",
    "build/eco2/src/rtl/dec_reset_sync.sv",
    "build/eco2/src/rtl/dec_iso_clamp.sv",
    "build/eco2/src/rtl/dec_lane_ctrl.sv",
    "build/eco2/src/rtl/dec_flow_ctrl.sv",
    "build/eco2/src/rtl/dec_reg_port.sv",
    "build/eco2/src/rtl/dec_stack_engine.sv",
    "build/eco2/src/rtl/dec_idiom_unit.sv",
    "build/eco2/src/rtl/dec_compact_xbar.sv",
    "build/eco2/src/rtl/dec_uop_delay.sv",
    "build/eco2/src/rtl/dec_uop_queue.sv",
    "build/eco2/src/rtl/dec_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "rp_clk",
      "period_ns": 10.0,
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
      "port": "rp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dec_tb",
    "files": [
      "build/eco2/src/model/dec_model_pkg.sv",
      "build/eco2/src/tb/dec_tb_pkg.sv",
      "build/eco2/src/tb/dec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=narrow",
      "+test=stack",
      "+test=idiom",
      "+test=ucode",
      "+test=credits",
      "+test=core_reset",
      "+test=rp_reset",
      "+test=regs",
      "+test=power",
      "+test=flush",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/src/model/dec_model_pkg.sv",
  "macros": [
    "dec_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dec_top/setup.tcl",
    "sdc": [
      "constraints/dec_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_wide_ipc",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
