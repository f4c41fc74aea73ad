# ============================================================================
# lapis_dpu_eco.toml : sign-off of the top with the ECO'd slice
# ============================================================================
include = ["signoff/lapis_dpu.limits.toml", "signoff/lapis_dpu.bumps.toml"]
design  = "$eco_build/design.json"
related_clocks = [["clk", "lite_clk"]]
patience = 3

[vars]
eco_build = "build/eco"

# ---- Implementation files ---------------------------------------------------
# The top's own layout is release 1.2's routed DEF, copied by the ECO's make
# rules, and its GDS is merged again with the ECO'd slice.
[files]
synth = "build/lapis_dpu/synth.v"
def   = "$eco_build/lapis_dpu/final.def"
gds   = "$eco_build/lapis_dpu/final.gds"

# ---- Frozen layout ----------------------------------------------------------
[frozen]
start  = "build/lapis_dpu/final.def"
keep   = ["netlist", "placement", "clock_tree", "ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["V0", "M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]

# ---- ECO bounds ---------------------------------------------------------------
# The top takes the new slice without a change of its own.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0

# ---- Modes ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/lapis_dpu/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/lapis_dpu/shift.sdc"]

# ---- Port budgets beyond the specification's ---------------------------------
# The resets are driven by the SoC's reset synchronizers, which are given half
# of their clock's period. Shift mode gives every port half of the 10 ns cycle.
[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.0, 0.347]

[[timing.port]]
name     = "lite_rst_n"
modes    = ["func"]
input_ns = [0.0, 0.694]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ---- Memories and the hardened slice ---------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "dpu_slice"
lef  = "$eco_build/dpu_slice/dpu_slice.lef"
gds  = "$eco_build/dpu_slice/final.gds"
lib  = { slow = "$eco_build/dpu_slice/dpu_slice_SS.lib", typical = "$eco_build/dpu_slice/dpu_slice_TT.lib", fast = "$eco_build/dpu_slice/dpu_slice_FF.lib" }

# ---- Scan -------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# ---- Crossings --------------------------------------------------------------
# The functional constraints keep only the hold check on the scan inputs,
# which makes them asynchronous there.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_slice_*.scan_in"]
reason = "scan data in; with scan_en held at 0 in functional mode every scan flop takes its functional input, so scan_in reaches no functional register; shift mode times it at 10 ns"

# ---- Structure --------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers are 32-bit words, so the byte address bits below the word are ignored, as the interface specification states"
