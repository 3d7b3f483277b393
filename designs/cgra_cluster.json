{
  "top": "cgra_cluster",
  "files": [
    "rtl/cgra_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/cluster_gated_reg.sv",
    "rtl/compute_pe_alu.sv",
    "rtl/cluster_inbox.sv",
    "rtl/cluster_outbox.sv",
    "rtl/benes_switch.sv",
    "rtl/compute_pe.sv",
    "rtl/memory_pe.sv",
    "rtl/cluster_seq.sv",
    "rtl/cluster_cfg.sv",
    "rtl/cgra_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cgra_tile_tb",
    "files": [
      "rtl/cgra_pkg.sv",
      "rtl/clock_gate.sv",
      "rtl/sync_bit.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_256x64.sv",
      "rtl/sram_256x128.sv",
      "rtl/sram_2048x39.sv",
      "rtl/tile_ingress.sv",
      "rtl/flow_hash.sv",
      "rtl/flow_table.sv",
      "rtl/header_buffer.sv",
      "rtl/dispatch.sv",
      "rtl/egress_merge.sv",
      "rtl/apb_slave.sv",
      "rtl/cfg_bus.sv",
      "rtl/cgra_tile.sv",
      "tb/cgra_tile_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_cluster0",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=malformed",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_reset",
      "+test=budget",
      "+test=regs",
      "+test=stalls +seed=2",
      "+test=core_reset +seed=3",
      "+test=apb_reset +seed=4",
      "+test=both_reset +seed=5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cgra_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cgra_cluster/config.mk",
    "sdc": [
      "constraints/cgra_cluster.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "C.-Y. Lee, Networks for Fast and Efficient Unicast and Multicast Communications, PhD dissertation, 1992, Section 1.1"
    ]
  }
}
