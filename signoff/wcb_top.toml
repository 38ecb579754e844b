# ==============================================================================
# wcb_top.toml  Sign-off configuration of the top level
# ==============================================================================

include = "signoff/wcb_top.limits.toml"
design  = "designs/wcb_top.json"

# The slice's views: the routed hand-off views, or in CI the placed ones
[vars]
slice_views = "build/wcb_slice/handoff"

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

# The routed slice, with its hand-off views written one corner a session
[[macro]]
name = "wcb_slice"
lef  = "$slice_views/wcb_slice.lef"
gds  = "build/wcb_slice/pnr/final.gds"
lib  = { SS = "$slice_views/wcb_slice_SS.lib", TT = "$slice_views/wcb_slice_TT.lib", FF = "$slice_views/wcb_slice_FF.lib" }

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# ------------------------------------------------------------------------------
# Port budgets outside the specification's modes
# ------------------------------------------------------------------------------

# Functional ports keep their functional budgets in shift
[[timing.port]]
name      = ["ing_*", "hrsp_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = ["fput_*", "fcmp_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Scan ports carry no data in the functional mode
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10
