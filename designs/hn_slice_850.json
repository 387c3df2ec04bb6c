{
  "top": "hn_slice",
  "files": [
    "build/eco4/src/rtl/hn_pkg.sv",
    "build/eco4/src/rtl/hn_clkgate.sv",
    "build/eco4/src/rtl/hn_sram_256x64.sv",
    "build/eco4/src/rtl/hn_rf_64x64.sv",
    "build/eco4/src/rtl/hn_first.sv",
    "build/eco4/src/rtl/hn_trk.sv",
    "build/eco4/src/rtl/hn_own.sv",
    "build/eco4/src/rtl/hn_fct.sv",
    "build/eco4/src/rtl/hn_clp.sv",
    "build/eco4/src/rtl/hn_egr.sv",
    "build/eco4/src/rtl/hn_sbist.sv",
    "build/eco4/src/rtl/hn_slice.sv"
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
    "top": "hn_slice_tb",
    "files": [
      "build/eco4/src/tb/hn_slice_ref.sv",
      "build/eco4/src/tb/hn_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=storm",
      "+test=latency",
      "+test=hotline,onebank",
      "+test=exhaust",
      "+test=ooo",
      "+test=c1c3,evictwait,hotretry",
      "+test=sameset,setcrowd,bankfull",
      "+test=reset",
      "+test=credit",
      "+test=bist +fault_fakeram_256x64",
      "+test=random +seed=1",
      "+test=random_wide +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco4/src/tb/hn_slice_ref.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hn_slice_850/setup.tcl",
    "sdc": [
      "constraints/hn_slice_850_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_req_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
