# ==============================================================================
# wcb_slice_eco.toml  Sign-off configuration of the slice after the kit update
# ==============================================================================

include = ["signoff/wcb_slice.limits.toml", "build/wcb_slice_eco/reports/frozen_except.toml"]
design  = "designs/wcb_slice.json"

# The function is unchanged, so the synthesized netlist stays the reference.
[files]
synth = "build/wcb_slice/synth/synth.v"
def   = "build/wcb_slice_eco/pnr/final.def"
gds   = "build/wcb_slice_eco/pnr/final.gds"

# ------------------------------------------------------------------------------
# Updated kit
# ------------------------------------------------------------------------------

# The locked corners take the updated Liberty, with the banned cells marked
# dont_use, and the extraction rules with 12% more capacitance on M1 to M7.
[[corner]]
name = "SS"
lib  = ["build/kit/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*"]
rcx  = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib  = ["build/kit/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib*"]
rcx  = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib  = ["build/kit/lib/NLDM/asap7sc7p5t_*_FF_nldm_*.lib*"]
rcx  = "build/kit/rcx_patterns.rules"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# The cells that the ECO moved, with the reason, are excepted in the file
# that the ECO writes beside its figures.
[frozen]
start = "build/wcb_slice/pnr/final.def"
keep  = ["logic", "pins", "pin_order", "outline", "placement"]

# ------------------------------------------------------------------------------
# Goals of the update
# ------------------------------------------------------------------------------

# The ECO removes no cell, and keeps the core and the five SRAMs.
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "core_area_um2"
min = 26455
max = 26456

[[goal]]
figure = "macro_area_um2"
min = 7628
max = 7629

# Release 1.1 recovery: standard cell area and power below those of release
# 1.0 (8,945.2 um2 and 7.979 mW for the slice, 9,185.0 um2 and 23.416 mW for
# the top), and eight slices with the top at most 78,324 um2.
[[goal]]
figure = "cell_area_um2"
max = 8750

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 7.97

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

# Every slice port is registered next to its pin. The budgets are the top's
# side of each hop, derived in the specification, section 3.3.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.020, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = ["in_hdr*", "in_data*"]
input_ns  = [0.025, 0.8]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = ["scan_in*"]
input_ns  = [0.020, 0.8]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = ["in_valid"]
input_ns  = [0.085, 0.7]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = ["put_grant"]
input_ns  = [0.040, 0.7]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = ["cmp_valid", "cmp_data*"]
input_ns  = [0.035, 0.7]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = ["rsp_credit"]
input_ns  = [0.070, 0.7]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = ["rst_n", "slice_id*", "cfg_*"]
input_ns  = [0.065, 0.7]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = ["put_req", "put_len*", "put_valid"]
output_ns = [-0.005, 0.8]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = ["put_last", "put_hdr*", "put_data*"]
output_ns = [-0.025, 0.3]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = ["rsp_valid"]
output_ns = [-0.025, 0.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = ["rsp_data*"]
output_ns = [-0.030, 0.3]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = ["evt_*"]
output_ns = [-0.025, 0.7]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["put_hdr[42]", "put_hdr[43]", "put_hdr[44]", "put_hdr[45]", "put_hdr[46]", "put_hdr[47]",
          "put_hdr[55]", "put_hdr[56]", "put_hdr[57]", "put_hdr[58]", "put_hdr[59]", "put_hdr[60]", "put_hdr[61]", "put_hdr[62]", "put_hdr[63]",
          "rsp_data[62]", "rsp_data[63]", "rsp_data[64]", "rsp_data[65]", "rsp_data[66]", "rsp_data[67]", "rsp_data[68]", "rsp_data[69]", "rsp_data[70]", "rsp_data[71]", "rsp_data[72]", "rsp_data[73]", "rsp_data[74]", "rsp_data[75]", "rsp_data[76]", "rsp_data[77]", "rsp_data[78]", "rsp_data[79]", "rsp_data[80]", "rsp_data[81]", "rsp_data[82]", "rsp_data[83]", "rsp_data[84]", "rsp_data[85]", "rsp_data[86]", "rsp_data[87]", "rsp_data[88]", "rsp_data[89]", "rsp_data[90]", "rsp_data[91]", "rsp_data[92]", "rsp_data[93]", "rsp_data[94]", "rsp_data[95]"]
reason = "put header bits outside the address, length and tag fields, and response bits [95:62], are zero by the Interface Definition, sections 3.2 and 3.3"

[[allow]]
what   = "unread_input"
names  = ["cmp_data[0]", "cmp_data[1]", "cmp_data[2]",
          "cmp_data[7]", "cmp_data[8]", "cmp_data[9]", "cmp_data[10]", "cmp_data[11]", "cmp_data[12]", "cmp_data[13]", "cmp_data[14]", "cmp_data[15]", "cmp_data[16]", "cmp_data[17]", "cmp_data[18]", "cmp_data[19]", "cmp_data[20]", "cmp_data[21]", "cmp_data[22]", "cmp_data[23]", "cmp_data[24]", "cmp_data[25]", "cmp_data[26]", "cmp_data[27]", "cmp_data[28]", "cmp_data[29]", "cmp_data[30]", "cmp_data[31]",
          "in_hdr[59]", "in_hdr[60]", "in_hdr[61]", "in_hdr[62]", "in_hdr[63]"]
reason = "the slice uses only the entry field cmp_data[6:3] of a completion, since the top steers it by cmp_data[2:0] and bits [31:7] are ignored, and ingress header bits above [58] are not defined (Interface Definition, sections 3.1 and 3.4)"
