# ==============================================================================
# wcb_top.toml  Sign-off configuration of the top level
# ==============================================================================

include = "signoff/wcb_top.limits.toml"
design  = "designs/wcb_top.json"

[files]
synth = "build/wcb_top/synth/synth.v"
def   = "build/wcb_top/pnr/final.def"
gds   = "build/wcb_top/pnr/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wcb_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wcb_top.shift.sdc"]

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
