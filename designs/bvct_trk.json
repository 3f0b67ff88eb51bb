{
  "top": "bvct_trk",
  "files": [
    "rtl/bvct_clock_gate.v",
    "rtl/bvct_bank_ram.v",
    "rtl/bvct_trk_stage.v",
    "rtl/bvct_trk_delay.v",
    "rtl/bvct_trk_divider.v",
    "rtl/bvct_trk_multiplier.v",
    "rtl/bvct_trk.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bvct_tb",
    "files": [
      "rtl/bvct_sync.v",
      "rtl/bvct_reset_sync.v",
      "rtl/bvct_table_ram.v",
      "rtl/bvct_ingress.v",
      "rtl/bvct_header_line.v",
      "rtl/bvct_sequencer.v",
      "rtl/bvct_qr_table.v",
      "rtl/bvct_registers.v",
      "rtl/bvct_ring_crossing.v",
      "rtl/bvct_ring_node.v",
      "rtl/bvct_egress.v",
      "rtl/bvct_top.v",
      "tb/bvct_tb_pkg.sv",
      "tb/bvct_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=phases",
      "+test=cutshort",
      "+test=order",
      "+test=swap",
      "+test=ring",
      "+test=reset",
      "+test=xcore",
      "+test=xring",
      "+test=vectors",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_trk0"
  },
  "spec": "doc/specification.rst",
  "model": "model/bvct_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bvct_trk/setup.tcl",
    "sdc": [
      "constraints/bvct_trk.func.sdc"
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
