# wcb_slice: the partition placed eight times in wcb_top
kind = "block"
kit = "asap7"
cells = 52000                      # ceiling: twice the estimate of 26,000 instances

[[corner]]
name = "SS"                        # 0.63 V, 100 C
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"                        # hold is also checked here
role = "fast"

[limits]
ir_drop_pct = 1.0                  # the slice's share of 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram7_64x256 = 5.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Outline fixed at RTL freeze: 193.536 x 140.400 um, 54% starting utilization
[[goal]]
figure = "die_area_um2"
min = 27172
max = 27173
