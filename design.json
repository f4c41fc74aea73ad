{
  "top": "lapis_dpu",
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
    "rtl/dpu_slice.sv",
    "rtl/dpu_sincos.sv",
    "rtl/dpu_spine_stage.sv",
    "rtl/dpu_spine_port.sv",
    "rtl/dpu_xbar_hub.sv",
    "rtl/dpu_correction.sv",
    "rtl/dpu_cube_writer.sv",
    "rtl/dpu_frame_input.sv",
    "rtl/dpu_read_port.sv",
    "rtl/dpu_map_unit.sv",
    "rtl/dpu_ram_128x64.sv",
    "rtl/dpu_chirp_table.sv",
    "rtl/dpu_regs.sv",
    "rtl/dpu_twiddle_gen.sv",
    "rtl/dpu_sequencer.sv",
    "rtl/lapis_dpu.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.694,
      "target_ns": 0.694
    },
    {
      "port": "lite_clk",
      "period_ns": 1.388,
      "target_ns": 1.388
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lapis_dpu_tb",
    "files": [
      "tb/macros/ICGx1_ASAP7_75t_R.sv",
      "tb/macros/fakeram_256x128.sv",
      "tb/macros/fakeregfile_128x64.sv",
      "tb/macros/fakeram7_128x64.sv",
      "tb/lapis_dpu_tb.sv"
    ],
    "inc": [
      "."
    ],
    "data": [
      "tests/cases/frame_32x32",
      "tests/cases/frame_32x32_b",
      "tests/cases/frame_48x40",
      "tests/cases/resync"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=odd_counts",
      "+test=config_lock +seed=3",
      "+test=core_reset +seed=4",
      "+test=lite_reset +seed=5",
      "+test=map_stall +seed=6",
      "+test=back_to_back",
      "+test=backpressure +seed=7",
      "+test=resync",
      "+test=held_reads +seed=8",
      "+test=framing"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lapis_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "dpu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lapis_dpu/setup.tcl",
    "sdc": [
      "flow/lapis_dpu/func.sdc"
    ]
  },
  "goal": {
    "figure": "frame_time_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
