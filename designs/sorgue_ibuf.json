{
  "top": "sorgue_ibuf",
  "files": [
    "rtl/ibuf_pkg.sv",
    "rtl/ibuf_alloc.sv",
    "rtl/ibuf_axil_regs.sv",
    "rtl/ibuf_banks.sv",
    "rtl/ibuf_clkdiv.sv",
    "rtl/ibuf_clkgate.sv",
    "rtl/ibuf_crd.sv",
    "rtl/ibuf_deq.sv",
    "rtl/ibuf_feed.sv",
    "rtl/ibuf_egress_retime.sv",
    "rtl/ibuf_ing.sv",
    "rtl/ibuf_link.sv",
    "rtl/ibuf_link_ram.sv",
    "rtl/ibuf_pair.sv",
    "rtl/ibuf_pair_csr.sv",
    "rtl/ibuf_qtab.sv",
    "rtl/ibuf_rdmux.sv",
    "rtl/ibuf_reg_relay.sv",
    "rtl/ibuf_reset_pipe.sv",
    "rtl/ibuf_sram_bank.sv",
    "rtl/sorgue_ibuf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sorgue_ibuf_tb",
    "files": [
      "tb/sorgue_ibuf_tb_pkg.sv",
      "tb/sorgue_ibuf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_queue",
      "+test=grant_first",
      "+test=fill_drain",
      "+test=pool_split",
      "+test=collide",
      "+test=axil_reset",
      "+test=credit_restart",
      "+test=core_reset",
      "+test=errors",
      "+test=registers",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ibuf_ref.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "ibuf_pair"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/sorgue_ibuf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
