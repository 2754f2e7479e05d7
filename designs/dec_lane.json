{
  "top": "dec_lane",
  "files": [
    "rtl/dec_clock_gate.sv",
    "rtl/dec_lane_marks.sv",
    "rtl/dec_lane_prefix.sv",
    "rtl/dec_lane_map.sv",
    "rtl/dec_lane_opcode.sv",
    "rtl/dec_lane_operands.sv",
    "rtl/dec_lane_class.sv",
    "rtl/dec_lane_align.sv",
    "rtl/dec_lane_outbuf.sv",
    "rtl/dec_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dec_tb",
    "files": [
      "rtl/dec_sync.sv",
      "rtl/dec_reset_sync.sv",
      "rtl/dec_iso_clamp.sv",
      "rtl/dec_lane_ctrl.sv",
      "rtl/dec_flow_ctrl.sv",
      "rtl/dec_reg_port.sv",
      "rtl/dec_stack_engine.sv",
      "rtl/dec_idiom_unit.sv",
      "rtl/dec_compact_xbar.sv",
      "rtl/dec_uop_delay.sv",
      "rtl/dec_uop_queue.sv",
      "rtl/dec_top.sv",
      "model/dec_model_pkg.sv",
      "tb/dec_tb_pkg.sv",
      "tb/dec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*"
    ],
    "seconds": 20,
    "instance": "dut.u_lane0",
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
  "model": "model/dec_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/dec_lane/setup.tcl",
    "sdc": [
      "constraints/dec_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
