{
  "top": "bvct_top",
  "files": [
    "build/eco/src/rtl/bvct_clock_gate.v",
    "build/eco/src/rtl/bvct_bank_ram.v",
    "build/eco/src/rtl/bvct_trk_stage.v",
    "build/eco/src/rtl/bvct_trk_delay.v",
    "build/eco/src/rtl/bvct_trk_divider.v",
    "build/eco/src/rtl/bvct_trk_multiplier.v",
    "build/eco/src/rtl/bvct_trk.v",
    "build/eco/src/rtl/bvct_sync.v",
    "build/eco/src/rtl/bvct_reset_sync.v",
    "build/eco/src/rtl/bvct_table_ram.v",
    "build/eco/src/rtl/bvct_ingress.v",
    "build/eco/src/rtl/bvct_header_line.v",
    "build/eco/src/rtl/bvct_sequencer.v",
    "build/eco/src/rtl/bvct_qr_table.v",
    "build/eco/src/rtl/bvct_registers.v",
    "build/eco/src/rtl/bvct_ring_crossing.v",
    "build/eco/src/rtl/bvct_ring_node.v",
    "build/eco/src/rtl/bvct_egress.v",
    "build/eco/src/rtl/bvct_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bvct_tb",
    "files": [
      "build/eco/src/tb/bvct_tb_pkg.sv",
      "build/eco/src/tb/bvct_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=phases,cutshort",
      "+test=order,clip_flags,clip_ceiling,clip_timing",
      "+test=swap,swap_wrap_first",
      "+test=ring",
      "+test=reset",
      "+test=xcore,xring",
      "+test=vectors",
      "+test=random +seed=3",
      "+test=line_between,line_cut,line_refused,line_swap,line_reinit,line_ingress,line_workload,line_reset",
      "+test=last_order_error"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/bvct_model.py",
  "macros": [
    "bvct_trk",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bvct_top/setup.tcl",
    "sdc": [
      "constraints/bvct_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
