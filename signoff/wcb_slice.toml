# ==============================================================================
# wcb_slice.toml  Sign-off configuration of the slice partition
# ==============================================================================

include = "signoff/wcb_slice.limits.toml"
design  = "designs/wcb_slice.json"

[files]
synth = "build/wcb_slice/synth/synth.v"
def   = "build/wcb_slice/pnr/final.def"
gds   = "build/wcb_slice/pnr/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wcb_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wcb_slice.shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Every slice port is registered next to its pin, so the top keeps 800 ps of
# each boundary hop for the spine wire and the slice 170 ps after uncertainty.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10
