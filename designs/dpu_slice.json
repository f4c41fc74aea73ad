{
  "top": "dpu_slice",
  "files": [
    "rtl/dpu_pkg.sv",
    "rtl/dpu_slice_pkg.sv",
    "rtl/dpu_cmul.sv",
    "rtl/dpu_mac_lane.sv",
    "rtl/dpu_regfile_128x64.sv",
    "rtl/dpu_engine.sv",
    "rtl/dpu_map_stage.sv",
    "rtl/dpu_ram_256x128.sv",
    "rtl/dpu_bank_array.sv",
    "rtl/dpu_clock_gate.sv",
    "rtl/dpu_slice.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.694,
      "target_ns": 0.694
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dpu_slice_tb",
    "files": [
      "tb/macros/ICGx1_ASAP7_75t_R.sv",
      "tb/macros/fakeram_256x128.sv",
      "tb/macros/fakeregfile_128x64.sv",
      "tb/slice/dpu_slice_ref_pkg.sv",
      "tb/slice/dpu_slice_tb.sv"
    ],
    "inc": [
      "."
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=bank +seed=1",
      "+test=bank +seed=2",
      "+test=engine +seed=1",
      "+test=engine +seed=2",
      "+test=engine +seed=3",
      "+test=engine +seed=4",
      "+test=engine +seed=5",
      "+test=engine +seed=6",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=reset +seed=3",
      "+test=gate +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lapis_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpu_slice/setup.tcl",
    "sdc": [
      "flow/dpu_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
