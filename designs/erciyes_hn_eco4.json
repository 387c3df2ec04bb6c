{
  "top": "erciyes_hn",
  "files": [
    "build/eco4/src/rtl/hn_pkg.sv",
    "build/eco4/src/rtl/hn_clkgate.sv",
    "build/eco4/src/rtl/hn_sync.sv",
    "build/eco4/src/rtl/hn_rst_sync.sv",
    "build/eco4/src/rtl/hn_sram_256x64.sv",
    "build/eco4/src/rtl/hn_rf_64x64.sv",
    "build/eco4/src/rtl/hn_rf_128x64.sv",
    "build/eco4/src/rtl/hn_first.sv",
    "build/eco4/src/rtl/hn_trk.sv",
    "build/eco4/src/rtl/hn_own.sv",
    "build/eco4/src/rtl/hn_fct.sv",
    "build/eco4/src/rtl/hn_clp.sv",
    "build/eco4/src/rtl/hn_egr.sv",
    "build/eco4/src/rtl/hn_sbist.sv",
    "build/eco4/src/rtl/hn_slice.sv",
    "build/eco4/src/rtl/hn_queue.sv",
    "build/eco4/src/rtl/hn_router_port.sv",
    "build/eco4/src/rtl/hn_router.sv",
    "build/eco4/src/rtl/hn_merge.sv",
    "build/eco4/src/rtl/hn_d2d_in.sv",
    "build/eco4/src/rtl/hn_d2d_out.sv",
    "build/eco4/src/rtl/hn_remap.sv",
    "build/eco4/src/rtl/hn_csr.sv",
    "build/eco4/src/rtl/hn_tap.sv",
    "build/eco4/src/rtl/hn_mbist.sv",
    "build/eco4/src/rtl/erciyes_hn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "erciyes_hn_tb",
    "files": [
      "build/eco4/src/tb/erciyes_hn_ref.sv",
      "build/eco4/src/tb/erciyes_hn_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=storm",
      "+test=onestorm",
      "+test=drsp_hold,peer_drop",
      "+test=cfg +fault_marked_fakeregfile_128x64",
      "+test=resets,reset_write",
      "+test=mbist,mbist_acq",
      "+test=mbist +fault_fakeregfile_128x64",
      "+test=retry",
      "+test=fill",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco4/src/tb/erciyes_hn_ref.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "hn_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/erciyes_hn_eco4/setup.tcl",
    "sdc": [
      "constraints/erciyes_hn_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mreq_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
