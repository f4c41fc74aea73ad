+incdir+rtl
+incdir+.
rtl/dpu_pkg.sv
rtl/dpu_slice_pkg.sv
rtl/dpu_cmul.sv
rtl/dpu_mac_lane.sv
rtl/dpu_regfile_128x64.sv
rtl/dpu_engine.sv
rtl/dpu_map_stage.sv
rtl/dpu_ram_256x128.sv
rtl/dpu_bank_array.sv
rtl/dpu_clock_gate.sv
rtl/dpu_slice.sv
rtl/dpu_sincos.sv
rtl/dpu_spine_stage.sv
rtl/dpu_spine_port.sv
rtl/dpu_xbar_hub.sv
rtl/dpu_correction.sv
rtl/dpu_cube_writer.sv
rtl/dpu_frame_input.sv
rtl/dpu_read_port.sv
rtl/dpu_map_unit.sv
rtl/dpu_ram_128x64.sv
rtl/dpu_chirp_table.sv
rtl/dpu_regs.sv
rtl/dpu_twiddle_gen.sv
rtl/dpu_sequencer.sv
rtl/lapis_dpu.sv
tb/macros/ICGx1_ASAP7_75t_R.sv
tb/macros/fakeram_256x128.sv
tb/macros/fakeregfile_128x64.sv
tb/macros/fakeram7_128x64.sv
tb/lapis_dpu_tb.sv
tb/top/lapis_dpu_full_tb.sv
