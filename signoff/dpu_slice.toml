# ============================================================================
# dpu_slice.toml : sign-off configuration of the slice
# ============================================================================
include = "signoff/dpu_slice.limits.toml"
design  = "designs/dpu_slice.json"

# ---- Implementation files ---------------------------------------------------
[files]
synth = "build/dpu_slice/synth.v"
def   = "build/dpu_slice/final.def"
gds   = "build/dpu_slice/final.gds"

# ---- Modes ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/dpu_slice/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/dpu_slice/shift.sdc"]

# ---- Port budgets ----------------------------------------------------------
# Every slice port is registered on both sides of the slice edge. The slice
# takes 40% of the 694 ps hop (278 ps) and the spine register beside it 60%,
# so the outside share is 416 ps in both directions.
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
