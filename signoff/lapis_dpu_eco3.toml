# ============================================================================
# lapis_dpu_eco3.toml : sign-off of the top after the write response ECO
# ============================================================================
include = ["signoff/lapis_dpu.limits.toml", "signoff/lapis_dpu.bumps.toml"]
design  = "$eco3_build/design.json"
related_clocks = [["clk", "lite_clk"]]
patience = 3

[vars]
eco_build  = "build/eco"
eco2_build = "build/eco2"
eco3_build = "build/eco3"

# ---- Implementation files ---------------------------------------------------
# The top's netlist of the patched RTL's synthesis, and release 1.4's routed
# top after the ECO stage, merged with release 1.3's slice
[files]
synth = "$eco3_build/lapis_dpu/synth.v"
def   = "$eco3_build/lapis_dpu/final.def"
gds   = "$eco3_build/lapis_dpu/final.gds"

# ---- Frozen layout ----------------------------------------------------------
# Release 1.4's top as handed off. Only the fan-in cone of the write
# response's bit 0 is replaced. The names below are the old cone's cells
# that the ECO stage removes, from its eco_response_changes.txt of run W1.
[frozen]
start  = "$eco2_build/lapis_dpu/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_132029_", "_132030_", "load_slew17005"]
reason = "the cells of the replaced fan-in cone of u_regs.axil_bresp[0] that no other logic reads are removed, and the new cone's cells take their place"

# ---- ECO bounds ---------------------------------------------------------------
# From the plan of the change (specification, section 6.7.3)
[[goal]]
figure = "cells_added"
max    = 100

[[goal]]
figure = "cells_removed"
max    = 65

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 300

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
