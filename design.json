{
  "top": "mrb",
  "files": [
    "rtl/mrb_pkg.sv",
    "rtl/mrb_cell_ram.sv",
    "rtl/mrb_link_ram.sv",
    "rtl/mrb_head_ram.sv",
    "rtl/mrb_clock_gate.sv",
    "rtl/mrb_sync.sv",
    "rtl/mrb_reset_sync.sv",
    "rtl/mrb_reg_access.sv",
    "rtl/mrb_regs.sv",
    "rtl/mrb_reg_port.sv",
    "rtl/mrb_bank_arbiter.sv",
    "rtl/mrb_bank.sv",
    "rtl/mrb_allocator.sv",
    "rtl/mrb_ingress.sv",
    "rtl/mrb_egress.sv",
    "rtl/mrb_xbar.sv",
    "rtl/mrb_reclaim.sv",
    "rtl/mrb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "mgmt_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mrb_tb",
    "files": [
      "models/fakeram_256x128.sv",
      "models/fakeregfile_128x64.sv",
      "models/fakeregfile_64x64.sv",
      "tb/mrb_ref.sv",
      "tb/mrb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=unicast +seed=1",
      "+test=multicast +seed=2",
      "+test=drain",
      "+test=registers,arbiter",
      "+test=core_reset",
      "+test=mgmt_reset",
      "+test=parity,freelist,parity_successor,parity_heads +link_fault_edge=17000",
      "+test=exhaust",
      "+test=backtoback,limit",
      "+test=random +seed=3",
      "+test=groups +seed=4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/mrb_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Ultra-Low-Latency Data Link Layer TX Buffer Architecture for Wireless Communications"
    ]
  }
}