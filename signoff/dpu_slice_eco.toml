# ============================================================================
# dpu_slice_eco.toml : sign-off of the slice after the magnitude ECO
# ============================================================================
include = "signoff/dpu_slice.limits.toml"
design  = "$eco_build/designs/dpu_slice.json"

[vars]
eco_build = "build/eco"

# ---- Implementation files ---------------------------------------------------
# The netlist of the patched RTL's synthesis, and the routed slice of release
# 1.2 after the ECO stage
[files]
synth = "$eco_build/dpu_slice/synth.v"
def   = "$eco_build/dpu_slice/final.def"
gds   = "$eco_build/dpu_slice/final.gds"

# ---- Frozen layout ----------------------------------------------------------
# Only the fan-in cones of u_map.m2_mag are replaced. The names below are the
# old cones' cells as the ECO stage lists them in eco_removed.txt, copied from
# that file of run E1.
[frozen]
start  = "build/dpu_slice/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_37480_", "_37481_", "_37482_", "_37483_", "_37484_", "_37485_", "_57116_", "_57117_",
  "_57118_", "_57119_", "_57120_", "_57121_", "_57122_", "_57123_", "_57124_", "_57125_",
  "_57126_", "_57127_", "_57128_", "_57129_", "_57130_", "_57131_", "_57132_", "_57133_",
  "_57134_", "_57135_", "_57136_", "_57137_", "_57138_", "_57139_", "_57140_", "_57141_",
  "_57142_", "_57143_", "_57144_", "_57145_", "_57146_", "_57147_", "_57148_", "_57149_",
  "_57150_", "_57151_", "_57152_", "_57153_", "_57154_", "_57155_", "_57156_", "_57157_",
  "_57158_", "_57159_", "_57160_", "_57161_", "_57162_", "_57163_", "_57164_", "_57165_",
  "_57166_", "_57167_", "_57168_", "_57169_", "_57170_", "_57171_", "_57172_", "_57173_",
  "_57174_", "_57175_", "_57176_", "_57177_", "_57178_", "_57179_", "_57180_", "_57181_",
  "_57182_", "_57183_", "_57184_", "_57185_", "_57186_", "_57187_", "_57188_", "_57189_",
  "_57190_", "_57191_", "_57192_", "_57193_", "_57194_", "_57195_", "_57196_", "_57197_",
  "_57198_", "_57199_", "_57200_", "_57201_", "_57202_", "_57203_", "_57204_", "_57205_",
  "_57206_", "_57207_", "_57208_", "_57209_", "_57210_", "_57211_", "_57212_", "_57213_",
  "_57214_", "_57215_", "_57216_", "_57217_", "_57218_", "_57219_", "_57220_", "_57221_",
  "_57222_", "_57223_", "_57224_", "_57225_", "_57226_", "_57227_", "_57228_", "_57229_",
  "_57230_", "_57231_", "_57232_", "_57233_", "_57234_", "_57235_", "_57236_", "_57237_",
  "_57238_", "_57239_", "_57240_", "_57241_", "_57242_", "_57243_", "_57244_", "_57245_",
  "_57246_", "_57247_", "_57248_", "_57249_", "_57250_", "_57251_", "_57252_", "_57253_",
  "_57254_", "_57255_", "_57256_", "_57257_", "_57258_", "_57259_", "_57260_", "_57261_",
  "_57262_", "_57263_", "_57264_", "_57265_", "_57266_", "_57267_", "_57268_", "_57269_",
  "_57270_", "_57271_", "_57272_", "_57273_",
]
reason = "the cells of the replaced fan-in cones of u_map.m2_mag are removed, and the new cone's cells take their place"

# ---- ECO bounds ---------------------------------------------------------------
# From the plan of the change (specification, section 6.7.1)
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 450

[[goal]]
figure = "cells_removed"
max    = 200

[[goal]]
figure = "nets_rerouted"
max    = 1500

# ---- Modes ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/dpu_slice/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/dpu_slice/shift.sdc"]

# ---- Port budgets ----------------------------------------------------------
# As at release 1.2: 416 ps outside share in both directions
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.416]
output_ns = [0.0, 0.416]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ---- Memories ---------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# ---- Scan -------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"
