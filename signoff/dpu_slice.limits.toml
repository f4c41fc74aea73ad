# Lapis-DPU slice: limits from the specification
kind = "block"
kit = "asap7"
cells = 62000

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.694
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Static IR drop: 0.6% here, 2.4% at the top
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Memory power for IR, every instance taken as active
[power]
macro_mw = { fakeram_256x128 = 4.0, fakeregfile_128x64 = 2.0 }

# Outline at RTL freeze: 233.28 x 196.56 um, from 63% utilization of the core
[[goal]]
figure = "die_area_um2"
max = 45860
