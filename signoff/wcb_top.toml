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

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the only writable fields are CONTROL bits [0] and [15:8] and COUNTER_CLEAR bit [0] (Interface Definition, section 7.1), so the other write data bits are never read"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request_level", "u_reg_port.core_ack_level"]
reason = "the four-phase request and acknowledge levels of the register port each enter the other clock through a two-stage wcb_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.held_addr", "u_reg_port.held_write", "u_reg_port.held_wdata", "u_reg_port.core_rdata"]
reason = "address, write data and read data are held from before the request or acknowledge level is raised until it is seen synchronized, so they are stable whenever the receiving side takes them"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_reset.u_core_sync.stage"]
reason = "the asynchronous core reset enters through its wcb_sync synchronizer, whose output drives the reset pipeline"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["reg_rst_n"]
to     = ["u_reset.u_reg_sync.stage"]
reason = "the asynchronous register reset enters through its wcb_sync synchronizer"

[[crossing]]
scheme = "static"
from   = ["u_slice*.put_hdr", "u_slice*.rsp_data"]
to     = ["u_egress.merge_beat", "u_rsp_merge.merge_data"]
reason = "the slice ties put header bits outside the address, length and tag fields and response bits [95:62] to zero, so its timing view gives them no clock; they never change"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The grid is fed at the chip's bumps, not over its whole top straps. Each
# rail has bumps on a 50 um grid with 16 um pads, the VSS grid shifted by
# 25 um in both axes, and each bump feeds the M9 strap of its net under its
# pad at three points 6 um apart. The points are written by make top-bumps
# from the final layout (VDD: 119 bumps, 357 points; VSS: 112 bumps, 336 points).
[power]
sources.VDD = [
    ["M9", 15.080, 19.000],
    ["M9", 15.080, 25.000],
    ["M9", 15.080, 31.000],
    ["M9", 79.880, 19.000],
    ["M9", 79.880, 25.000],
    ["M9", 79.880, 31.000],
    ["M9", 123.080, 19.000],
    ["M9", 123.080, 25.000],
    ["M9", 123.080, 31.000],
    ["M9", 166.280, 19.000],
    ["M9", 166.280, 25.000],
    ["M9", 166.280, 31.000],
    ["M9", 231.080, 19.000],
    ["M9", 231.080, 25.000],
    ["M9", 231.080, 31.000],
    ["M9", 274.280, 19.000],
    ["M9", 274.280, 25.000],
    ["M9", 274.280, 31.000],
    ["M9", 317.480, 19.000],
    ["M9", 317.480, 25.000],
    ["M9", 317.480, 31.000],
    ["M9", 382.280, 19.000],
    ["M9", 382.280, 25.000],
    ["M9", 382.280, 31.000],
    ["M9", 425.480, 19.000],
    ["M9", 425.480, 25.000],
    ["M9", 425.480, 31.000],
    ["M9", 468.680, 19.000],
    ["M9", 468.680, 25.000],
    ["M9", 468.680, 31.000],
    ["M9", 533.480, 19.000],
    ["M9", 533.480, 25.000],
    ["M9", 533.480, 31.000],
    ["M9", 576.680, 19.000],
    ["M9", 576.680, 25.000],
    ["M9", 576.680, 31.000],
    ["M9", 619.880, 19.000],
    ["M9", 619.880, 25.000],
    ["M9", 619.880, 31.000],
    ["M9", 684.680, 19.000],
    ["M9", 684.680, 25.000],
    ["M9", 684.680, 31.000],
    ["M9", 727.880, 19.000],
    ["M9", 727.880, 25.000],
    ["M9", 727.880, 31.000],
    ["M9", 771.080, 19.000],
    ["M9", 771.080, 25.000],
    ["M9", 771.080, 31.000],
    ["M9", 826.196, 19.000],
    ["M9", 826.196, 25.000],
    ["M9", 826.196, 31.000],
    ["M9", 15.080, 69.000],
    ["M9", 15.080, 75.000],
    ["M9", 15.080, 81.000],
    ["M9", 79.880, 69.000],
    ["M9", 79.880, 75.000],
    ["M9", 79.880, 81.000],
    ["M9", 123.080, 69.000],
    ["M9", 123.080, 75.000],
    ["M9", 123.080, 81.000],
    ["M9", 166.280, 69.000],
    ["M9", 166.280, 75.000],
    ["M9", 166.280, 81.000],
    ["M9", 231.080, 69.000],
    ["M9", 231.080, 75.000],
    ["M9", 231.080, 81.000],
    ["M9", 274.280, 69.000],
    ["M9", 274.280, 75.000],
    ["M9", 274.280, 81.000],
    ["M9", 317.480, 69.000],
    ["M9", 317.480, 75.000],
    ["M9", 317.480, 81.000],
    ["M9", 382.280, 69.000],
    ["M9", 382.280, 75.000],
    ["M9", 382.280, 81.000],
    ["M9", 425.480, 69.000],
    ["M9", 425.480, 75.000],
    ["M9", 425.480, 81.000],
    ["M9", 468.680, 69.000],
    ["M9", 468.680, 75.000],
    ["M9", 468.680, 81.000],
    ["M9", 533.480, 69.000],
    ["M9", 533.480, 75.000],
    ["M9", 533.480, 81.000],
    ["M9", 576.680, 69.000],
    ["M9", 576.680, 75.000],
    ["M9", 576.680, 81.000],
    ["M9", 619.880, 69.000],
    ["M9", 619.880, 75.000],
    ["M9", 619.880, 81.000],
    ["M9", 684.680, 69.000],
    ["M9", 684.680, 75.000],
    ["M9", 684.680, 81.000],
    ["M9", 727.880, 69.000],
    ["M9", 727.880, 75.000],
    ["M9", 727.880, 81.000],
    ["M9", 771.080, 69.000],
    ["M9", 771.080, 75.000],
    ["M9", 771.080, 81.000],
    ["M9", 826.196, 69.000],
    ["M9", 826.196, 75.000],
    ["M9", 826.196, 81.000],
    ["M9", 15.080, 119.000],
    ["M9", 15.080, 125.000],
    ["M9", 15.080, 131.000],
    ["M9", 79.880, 119.000],
    ["M9", 79.880, 125.000],
    ["M9", 79.880, 131.000],
    ["M9", 123.080, 119.000],
    ["M9", 123.080, 125.000],
    ["M9", 123.080, 131.000],
    ["M9", 166.280, 119.000],
    ["M9", 166.280, 125.000],
    ["M9", 166.280, 131.000],
    ["M9", 231.080, 119.000],
    ["M9", 231.080, 125.000],
    ["M9", 231.080, 131.000],
    ["M9", 274.280, 119.000],
    ["M9", 274.280, 125.000],
    ["M9", 274.280, 131.000],
    ["M9", 317.480, 119.000],
    ["M9", 317.480, 125.000],
    ["M9", 317.480, 131.000],
    ["M9", 382.280, 119.000],
    ["M9", 382.280, 125.000],
    ["M9", 382.280, 131.000],
    ["M9", 425.480, 119.000],
    ["M9", 425.480, 125.000],
    ["M9", 425.480, 131.000],
    ["M9", 468.680, 119.000],
    ["M9", 468.680, 125.000],
    ["M9", 468.680, 131.000],
    ["M9", 533.480, 119.000],
    ["M9", 533.480, 125.000],
    ["M9", 533.480, 131.000],
    ["M9", 576.680, 119.000],
    ["M9", 576.680, 125.000],
    ["M9", 576.680, 131.000],
    ["M9", 619.880, 119.000],
    ["M9", 619.880, 125.000],
    ["M9", 619.880, 131.000],
    ["M9", 684.680, 119.000],
    ["M9", 684.680, 125.000],
    ["M9", 684.680, 131.000],
    ["M9", 727.880, 119.000],
    ["M9", 727.880, 125.000],
    ["M9", 727.880, 131.000],
    ["M9", 771.080, 119.000],
    ["M9", 771.080, 125.000],
    ["M9", 771.080, 131.000],
    ["M9", 826.196, 119.000],
    ["M9", 826.196, 125.000],
    ["M9", 826.196, 131.000],
    ["M9", 15.080, 169.000],
    ["M9", 15.080, 175.000],
    ["M9", 15.080, 181.000],
    ["M9", 79.880, 169.000],
    ["M9", 79.880, 175.000],
    ["M9", 79.880, 181.000],
    ["M9", 123.080, 169.000],
    ["M9", 123.080, 175.000],
    ["M9", 123.080, 181.000],
    ["M9", 166.280, 169.000],
    ["M9", 166.280, 175.000],
    ["M9", 166.280, 181.000],
    ["M9", 231.080, 169.000],
    ["M9", 231.080, 175.000],
    ["M9", 231.080, 181.000],
    ["M9", 274.280, 169.000],
    ["M9", 274.280, 175.000],
    ["M9", 274.280, 181.000],
    ["M9", 317.480, 169.000],
    ["M9", 317.480, 175.000],
    ["M9", 317.480, 181.000],
    ["M9", 382.280, 169.000],
    ["M9", 382.280, 175.000],
    ["M9", 382.280, 181.000],
    ["M9", 425.480, 169.000],
    ["M9", 425.480, 175.000],
    ["M9", 425.480, 181.000],
    ["M9", 468.680, 169.000],
    ["M9", 468.680, 175.000],
    ["M9", 468.680, 181.000],
    ["M9", 533.480, 169.000],
    ["M9", 533.480, 175.000],
    ["M9", 533.480, 181.000],
    ["M9", 576.680, 169.000],
    ["M9", 576.680, 175.000],
    ["M9", 576.680, 181.000],
    ["M9", 619.880, 169.000],
    ["M9", 619.880, 175.000],
    ["M9", 619.880, 181.000],
    ["M9", 684.680, 169.000],
    ["M9", 684.680, 175.000],
    ["M9", 684.680, 181.000],
    ["M9", 727.880, 169.000],
    ["M9", 727.880, 175.000],
    ["M9", 727.880, 181.000],
    ["M9", 771.080, 169.000],
    ["M9", 771.080, 175.000],
    ["M9", 771.080, 181.000],
    ["M9", 826.196, 169.000],
    ["M9", 826.196, 175.000],
    ["M9", 826.196, 181.000],
    ["M9", 15.080, 219.000],
    ["M9", 15.080, 225.000],
    ["M9", 15.080, 231.000],
    ["M9", 79.880, 219.000],
    ["M9", 79.880, 225.000],
    ["M9", 79.880, 231.000],
    ["M9", 123.080, 219.000],
    ["M9", 123.080, 225.000],
    ["M9", 123.080, 231.000],
    ["M9", 166.280, 219.000],
    ["M9", 166.280, 225.000],
    ["M9", 166.280, 231.000],
    ["M9", 231.080, 219.000],
    ["M9", 231.080, 225.000],
    ["M9", 231.080, 231.000],
    ["M9", 274.280, 219.000],
    ["M9", 274.280, 225.000],
    ["M9", 274.280, 231.000],
    ["M9", 317.480, 219.000],
    ["M9", 317.480, 225.000],
    ["M9", 317.480, 231.000],
    ["M9", 382.280, 219.000],
    ["M9", 382.280, 225.000],
    ["M9", 382.280, 231.000],
    ["M9", 425.480, 219.000],
    ["M9", 425.480, 225.000],
    ["M9", 425.480, 231.000],
    ["M9", 468.680, 219.000],
    ["M9", 468.680, 225.000],
    ["M9", 468.680, 231.000],
    ["M9", 533.480, 219.000],
    ["M9", 533.480, 225.000],
    ["M9", 533.480, 231.000],
    ["M9", 576.680, 219.000],
    ["M9", 576.680, 225.000],
    ["M9", 576.680, 231.000],
    ["M9", 619.880, 219.000],
    ["M9", 619.880, 225.000],
    ["M9", 619.880, 231.000],
    ["M9", 684.680, 219.000],
    ["M9", 684.680, 225.000],
    ["M9", 684.680, 231.000],
    ["M9", 727.880, 219.000],
    ["M9", 727.880, 225.000],
    ["M9", 727.880, 231.000],
    ["M9", 771.080, 219.000],
    ["M9", 771.080, 225.000],
    ["M9", 771.080, 231.000],
    ["M9", 826.196, 219.000],
    ["M9", 826.196, 225.000],
    ["M9", 826.196, 231.000],
    ["M9", 15.080, 269.000],
    ["M9", 15.080, 275.000],
    ["M9", 15.080, 281.000],
    ["M9", 79.880, 269.000],
    ["M9", 79.880, 275.000],
    ["M9", 79.880, 281.000],
    ["M9", 123.080, 269.000],
    ["M9", 123.080, 275.000],
    ["M9", 123.080, 281.000],
    ["M9", 166.280, 269.000],
    ["M9", 166.280, 275.000],
    ["M9", 166.280, 281.000],
    ["M9", 231.080, 269.000],
    ["M9", 231.080, 275.000],
    ["M9", 231.080, 281.000],
    ["M9", 274.280, 269.000],
    ["M9", 274.280, 275.000],
    ["M9", 274.280, 281.000],
    ["M9", 317.480, 269.000],
    ["M9", 317.480, 275.000],
    ["M9", 317.480, 281.000],
    ["M9", 382.280, 269.000],
    ["M9", 382.280, 275.000],
    ["M9", 382.280, 281.000],
    ["M9", 425.480, 269.000],
    ["M9", 425.480, 275.000],
    ["M9", 425.480, 281.000],
    ["M9", 468.680, 269.000],
    ["M9", 468.680, 275.000],
    ["M9", 468.680, 281.000],
    ["M9", 533.480, 269.000],
    ["M9", 533.480, 275.000],
    ["M9", 533.480, 281.000],
    ["M9", 576.680, 269.000],
    ["M9", 576.680, 275.000],
    ["M9", 576.680, 281.000],
    ["M9", 619.880, 269.000],
    ["M9", 619.880, 275.000],
    ["M9", 619.880, 281.000],
    ["M9", 684.680, 269.000],
    ["M9", 684.680, 275.000],
    ["M9", 684.680, 281.000],
    ["M9", 727.880, 269.000],
    ["M9", 727.880, 275.000],
    ["M9", 727.880, 281.000],
    ["M9", 771.080, 269.000],
    ["M9", 771.080, 275.000],
    ["M9", 771.080, 281.000],
    ["M9", 826.196, 269.000],
    ["M9", 826.196, 275.000],
    ["M9", 826.196, 281.000],
    ["M9", 15.080, 319.000],
    ["M9", 15.080, 325.000],
    ["M9", 15.080, 331.000],
    ["M9", 79.880, 319.000],
    ["M9", 79.880, 325.000],
    ["M9", 79.880, 331.000],
    ["M9", 123.080, 319.000],
    ["M9", 123.080, 325.000],
    ["M9", 123.080, 331.000],
    ["M9", 166.280, 319.000],
    ["M9", 166.280, 325.000],
    ["M9", 166.280, 331.000],
    ["M9", 231.080, 319.000],
    ["M9", 231.080, 325.000],
    ["M9", 231.080, 331.000],
    ["M9", 274.280, 319.000],
    ["M9", 274.280, 325.000],
    ["M9", 274.280, 331.000],
    ["M9", 317.480, 319.000],
    ["M9", 317.480, 325.000],
    ["M9", 317.480, 331.000],
    ["M9", 382.280, 319.000],
    ["M9", 382.280, 325.000],
    ["M9", 382.280, 331.000],
    ["M9", 425.480, 319.000],
    ["M9", 425.480, 325.000],
    ["M9", 425.480, 331.000],
    ["M9", 468.680, 319.000],
    ["M9", 468.680, 325.000],
    ["M9", 468.680, 331.000],
    ["M9", 533.480, 319.000],
    ["M9", 533.480, 325.000],
    ["M9", 533.480, 331.000],
    ["M9", 576.680, 319.000],
    ["M9", 576.680, 325.000],
    ["M9", 576.680, 331.000],
    ["M9", 619.880, 319.000],
    ["M9", 619.880, 325.000],
    ["M9", 619.880, 331.000],
    ["M9", 684.680, 319.000],
    ["M9", 684.680, 325.000],
    ["M9", 684.680, 331.000],
    ["M9", 727.880, 319.000],
    ["M9", 727.880, 325.000],
    ["M9", 727.880, 331.000],
    ["M9", 771.080, 319.000],
    ["M9", 771.080, 325.000],
    ["M9", 771.080, 331.000],
    ["M9", 826.196, 319.000],
    ["M9", 826.196, 325.000],
    ["M9", 826.196, 331.000],
]
sources.VSS = [
    ["M9", 55.080, 44.000],
    ["M9", 55.080, 50.000],
    ["M9", 55.080, 56.000],
    ["M9", 98.280, 44.000],
    ["M9", 98.280, 50.000],
    ["M9", 98.280, 56.000],
    ["M9", 141.480, 44.000],
    ["M9", 141.480, 50.000],
    ["M9", 141.480, 56.000],
    ["M9", 206.280, 44.000],
    ["M9", 206.280, 50.000],
    ["M9", 206.280, 56.000],
    ["M9", 249.480, 44.000],
    ["M9", 249.480, 50.000],
    ["M9", 249.480, 56.000],
    ["M9", 292.680, 44.000],
    ["M9", 292.680, 50.000],
    ["M9", 292.680, 56.000],
    ["M9", 357.480, 44.000],
    ["M9", 357.480, 50.000],
    ["M9", 357.480, 56.000],
    ["M9", 400.680, 44.000],
    ["M9", 400.680, 50.000],
    ["M9", 400.680, 56.000],
    ["M9", 443.880, 44.000],
    ["M9", 443.880, 50.000],
    ["M9", 443.880, 56.000],
    ["M9", 508.680, 44.000],
    ["M9", 508.680, 50.000],
    ["M9", 508.680, 56.000],
    ["M9", 551.880, 44.000],
    ["M9", 551.880, 50.000],
    ["M9", 551.880, 56.000],
    ["M9", 595.080, 44.000],
    ["M9", 595.080, 50.000],
    ["M9", 595.080, 56.000],
    ["M9", 659.880, 44.000],
    ["M9", 659.880, 50.000],
    ["M9", 659.880, 56.000],
    ["M9", 703.080, 44.000],
    ["M9", 703.080, 50.000],
    ["M9", 703.080, 56.000],
    ["M9", 746.280, 44.000],
    ["M9", 746.280, 50.000],
    ["M9", 746.280, 56.000],
    ["M9", 789.480, 44.000],
    ["M9", 789.480, 50.000],
    ["M9", 789.480, 56.000],
    ["M9", 55.080, 94.000],
    ["M9", 55.080, 100.000],
    ["M9", 55.080, 106.000],
    ["M9", 98.280, 94.000],
    ["M9", 98.280, 100.000],
    ["M9", 98.280, 106.000],
    ["M9", 141.480, 94.000],
    ["M9", 141.480, 100.000],
    ["M9", 141.480, 106.000],
    ["M9", 206.280, 94.000],
    ["M9", 206.280, 100.000],
    ["M9", 206.280, 106.000],
    ["M9", 249.480, 94.000],
    ["M9", 249.480, 100.000],
    ["M9", 249.480, 106.000],
    ["M9", 292.680, 94.000],
    ["M9", 292.680, 100.000],
    ["M9", 292.680, 106.000],
    ["M9", 357.480, 94.000],
    ["M9", 357.480, 100.000],
    ["M9", 357.480, 106.000],
    ["M9", 400.680, 94.000],
    ["M9", 400.680, 100.000],
    ["M9", 400.680, 106.000],
    ["M9", 443.880, 94.000],
    ["M9", 443.880, 100.000],
    ["M9", 443.880, 106.000],
    ["M9", 508.680, 94.000],
    ["M9", 508.680, 100.000],
    ["M9", 508.680, 106.000],
    ["M9", 551.880, 94.000],
    ["M9", 551.880, 100.000],
    ["M9", 551.880, 106.000],
    ["M9", 595.080, 94.000],
    ["M9", 595.080, 100.000],
    ["M9", 595.080, 106.000],
    ["M9", 659.880, 94.000],
    ["M9", 659.880, 100.000],
    ["M9", 659.880, 106.000],
    ["M9", 703.080, 94.000],
    ["M9", 703.080, 100.000],
    ["M9", 703.080, 106.000],
    ["M9", 746.280, 94.000],
    ["M9", 746.280, 100.000],
    ["M9", 746.280, 106.000],
    ["M9", 789.480, 94.000],
    ["M9", 789.480, 100.000],
    ["M9", 789.480, 106.000],
    ["M9", 55.080, 144.000],
    ["M9", 55.080, 150.000],
    ["M9", 55.080, 156.000],
    ["M9", 98.280, 144.000],
    ["M9", 98.280, 150.000],
    ["M9", 98.280, 156.000],
    ["M9", 141.480, 144.000],
    ["M9", 141.480, 150.000],
    ["M9", 141.480, 156.000],
    ["M9", 206.280, 144.000],
    ["M9", 206.280, 150.000],
    ["M9", 206.280, 156.000],
    ["M9", 249.480, 144.000],
    ["M9", 249.480, 150.000],
    ["M9", 249.480, 156.000],
    ["M9", 292.680, 144.000],
    ["M9", 292.680, 150.000],
    ["M9", 292.680, 156.000],
    ["M9", 357.480, 144.000],
    ["M9", 357.480, 150.000],
    ["M9", 357.480, 156.000],
    ["M9", 400.680, 144.000],
    ["M9", 400.680, 150.000],
    ["M9", 400.680, 156.000],
    ["M9", 443.880, 144.000],
    ["M9", 443.880, 150.000],
    ["M9", 443.880, 156.000],
    ["M9", 508.680, 144.000],
    ["M9", 508.680, 150.000],
    ["M9", 508.680, 156.000],
    ["M9", 551.880, 144.000],
    ["M9", 551.880, 150.000],
    ["M9", 551.880, 156.000],
    ["M9", 595.080, 144.000],
    ["M9", 595.080, 150.000],
    ["M9", 595.080, 156.000],
    ["M9", 659.880, 144.000],
    ["M9", 659.880, 150.000],
    ["M9", 659.880, 156.000],
    ["M9", 703.080, 144.000],
    ["M9", 703.080, 150.000],
    ["M9", 703.080, 156.000],
    ["M9", 746.280, 144.000],
    ["M9", 746.280, 150.000],
    ["M9", 746.280, 156.000],
    ["M9", 789.480, 144.000],
    ["M9", 789.480, 150.000],
    ["M9", 789.480, 156.000],
    ["M9", 55.080, 194.000],
    ["M9", 55.080, 200.000],
    ["M9", 55.080, 206.000],
    ["M9", 98.280, 194.000],
    ["M9", 98.280, 200.000],
    ["M9", 98.280, 206.000],
    ["M9", 141.480, 194.000],
    ["M9", 141.480, 200.000],
    ["M9", 141.480, 206.000],
    ["M9", 206.280, 194.000],
    ["M9", 206.280, 200.000],
    ["M9", 206.280, 206.000],
    ["M9", 249.480, 194.000],
    ["M9", 249.480, 200.000],
    ["M9", 249.480, 206.000],
    ["M9", 292.680, 194.000],
    ["M9", 292.680, 200.000],
    ["M9", 292.680, 206.000],
    ["M9", 357.480, 194.000],
    ["M9", 357.480, 200.000],
    ["M9", 357.480, 206.000],
    ["M9", 400.680, 194.000],
    ["M9", 400.680, 200.000],
    ["M9", 400.680, 206.000],
    ["M9", 443.880, 194.000],
    ["M9", 443.880, 200.000],
    ["M9", 443.880, 206.000],
    ["M9", 508.680, 194.000],
    ["M9", 508.680, 200.000],
    ["M9", 508.680, 206.000],
    ["M9", 551.880, 194.000],
    ["M9", 551.880, 200.000],
    ["M9", 551.880, 206.000],
    ["M9", 595.080, 194.000],
    ["M9", 595.080, 200.000],
    ["M9", 595.080, 206.000],
    ["M9", 659.880, 194.000],
    ["M9", 659.880, 200.000],
    ["M9", 659.880, 206.000],
    ["M9", 703.080, 194.000],
    ["M9", 703.080, 200.000],
    ["M9", 703.080, 206.000],
    ["M9", 746.280, 194.000],
    ["M9", 746.280, 200.000],
    ["M9", 746.280, 206.000],
    ["M9", 789.480, 194.000],
    ["M9", 789.480, 200.000],
    ["M9", 789.480, 206.000],
    ["M9", 55.080, 244.000],
    ["M9", 55.080, 250.000],
    ["M9", 55.080, 256.000],
    ["M9", 98.280, 244.000],
    ["M9", 98.280, 250.000],
    ["M9", 98.280, 256.000],
    ["M9", 141.480, 244.000],
    ["M9", 141.480, 250.000],
    ["M9", 141.480, 256.000],
    ["M9", 206.280, 244.000],
    ["M9", 206.280, 250.000],
    ["M9", 206.280, 256.000],
    ["M9", 249.480, 244.000],
    ["M9", 249.480, 250.000],
    ["M9", 249.480, 256.000],
    ["M9", 292.680, 244.000],
    ["M9", 292.680, 250.000],
    ["M9", 292.680, 256.000],
    ["M9", 357.480, 244.000],
    ["M9", 357.480, 250.000],
    ["M9", 357.480, 256.000],
    ["M9", 400.680, 244.000],
    ["M9", 400.680, 250.000],
    ["M9", 400.680, 256.000],
    ["M9", 443.880, 244.000],
    ["M9", 443.880, 250.000],
    ["M9", 443.880, 256.000],
    ["M9", 508.680, 244.000],
    ["M9", 508.680, 250.000],
    ["M9", 508.680, 256.000],
    ["M9", 551.880, 244.000],
    ["M9", 551.880, 250.000],
    ["M9", 551.880, 256.000],
    ["M9", 595.080, 244.000],
    ["M9", 595.080, 250.000],
    ["M9", 595.080, 256.000],
    ["M9", 659.880, 244.000],
    ["M9", 659.880, 250.000],
    ["M9", 659.880, 256.000],
    ["M9", 703.080, 244.000],
    ["M9", 703.080, 250.000],
    ["M9", 703.080, 256.000],
    ["M9", 746.280, 244.000],
    ["M9", 746.280, 250.000],
    ["M9", 746.280, 256.000],
    ["M9", 789.480, 244.000],
    ["M9", 789.480, 250.000],
    ["M9", 789.480, 256.000],
    ["M9", 55.080, 294.000],
    ["M9", 55.080, 300.000],
    ["M9", 55.080, 306.000],
    ["M9", 98.280, 294.000],
    ["M9", 98.280, 300.000],
    ["M9", 98.280, 306.000],
    ["M9", 141.480, 294.000],
    ["M9", 141.480, 300.000],
    ["M9", 141.480, 306.000],
    ["M9", 206.280, 294.000],
    ["M9", 206.280, 300.000],
    ["M9", 206.280, 306.000],
    ["M9", 249.480, 294.000],
    ["M9", 249.480, 300.000],
    ["M9", 249.480, 306.000],
    ["M9", 292.680, 294.000],
    ["M9", 292.680, 300.000],
    ["M9", 292.680, 306.000],
    ["M9", 357.480, 294.000],
    ["M9", 357.480, 300.000],
    ["M9", 357.480, 306.000],
    ["M9", 400.680, 294.000],
    ["M9", 400.680, 300.000],
    ["M9", 400.680, 306.000],
    ["M9", 443.880, 294.000],
    ["M9", 443.880, 300.000],
    ["M9", 443.880, 306.000],
    ["M9", 508.680, 294.000],
    ["M9", 508.680, 300.000],
    ["M9", 508.680, 306.000],
    ["M9", 551.880, 294.000],
    ["M9", 551.880, 300.000],
    ["M9", 551.880, 306.000],
    ["M9", 595.080, 294.000],
    ["M9", 595.080, 300.000],
    ["M9", 595.080, 306.000],
    ["M9", 659.880, 294.000],
    ["M9", 659.880, 300.000],
    ["M9", 659.880, 306.000],
    ["M9", 703.080, 294.000],
    ["M9", 703.080, 300.000],
    ["M9", 703.080, 306.000],
    ["M9", 746.280, 294.000],
    ["M9", 746.280, 300.000],
    ["M9", 746.280, 306.000],
    ["M9", 789.480, 294.000],
    ["M9", 789.480, 300.000],
    ["M9", 789.480, 306.000],
    ["M9", 55.080, 344.000],
    ["M9", 55.080, 350.000],
    ["M9", 55.080, 356.000],
    ["M9", 98.280, 344.000],
    ["M9", 98.280, 350.000],
    ["M9", 98.280, 356.000],
    ["M9", 141.480, 344.000],
    ["M9", 141.480, 350.000],
    ["M9", 141.480, 356.000],
    ["M9", 206.280, 344.000],
    ["M9", 206.280, 350.000],
    ["M9", 206.280, 356.000],
    ["M9", 249.480, 344.000],
    ["M9", 249.480, 350.000],
    ["M9", 249.480, 356.000],
    ["M9", 292.680, 344.000],
    ["M9", 292.680, 350.000],
    ["M9", 292.680, 356.000],
    ["M9", 357.480, 344.000],
    ["M9", 357.480, 350.000],
    ["M9", 357.480, 356.000],
    ["M9", 400.680, 344.000],
    ["M9", 400.680, 350.000],
    ["M9", 400.680, 356.000],
    ["M9", 443.880, 344.000],
    ["M9", 443.880, 350.000],
    ["M9", 443.880, 356.000],
    ["M9", 508.680, 344.000],
    ["M9", 508.680, 350.000],
    ["M9", 508.680, 356.000],
    ["M9", 551.880, 344.000],
    ["M9", 551.880, 350.000],
    ["M9", 551.880, 356.000],
    ["M9", 595.080, 344.000],
    ["M9", 595.080, 350.000],
    ["M9", 595.080, 356.000],
    ["M9", 659.880, 344.000],
    ["M9", 659.880, 350.000],
    ["M9", 659.880, 356.000],
    ["M9", 703.080, 344.000],
    ["M9", 703.080, 350.000],
    ["M9", 703.080, 356.000],
    ["M9", 746.280, 344.000],
    ["M9", 746.280, 350.000],
    ["M9", 746.280, 356.000],
    ["M9", 789.480, 344.000],
    ["M9", 789.480, 350.000],
    ["M9", 789.480, 356.000],
]
