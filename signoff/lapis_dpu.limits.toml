# Lapis-DPU top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 101000

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.694
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "lite_clk"
modes = ["func"]
period_ns = 1.388
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Port budgets by interface
[[timing.port]]
name = "rfft_*"
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "map_*"
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "det_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 0.690]
output_ns = [0.0, 0.690]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Static IR drop: 2.4% here, 0.6% in the slice
[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Memory power for IR, every instance taken as active; the slices' memories count in the slice's own run
[power]
macro_mw = { fakeram7_128x64 = 2.0 }

# Frame time: 128 x N_c x N_d / L cycles after the last sample, 1% for fill and drain
[[goal]]
figure = "frame_time_ratio"
value = "bench_frame_cycles * bench_lanes / (bench_chirps * bench_doppler_bins * 128.0)"
max = 1.01

# Outline at RTL freeze: 968.22 x 484.11 um, four slices and three channels across, twice as wide as tall
[[goal]]
figure = "die_area_um2"
max = 468800
