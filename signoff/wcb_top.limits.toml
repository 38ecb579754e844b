# wcb_top: eight wcb_slice partitions and the spine logic
kind = "block"
kit = "asap7"
cells = 34000                      # ceiling: twice the estimate of 17,000 own instances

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
ir_drop_pct = 2.0                  # the top's share of 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Host link, west edge
[[timing.port]]
name = ["ing_*", "hrsp_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Fabric port, east edge
[[timing.port]]
name = ["fput_*", "fcmp_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Register port on reg_clk, south edge
[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan ports in shift mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Clocks, resets and scan enable
[[timing.port]]
name = ["core_clk", "reg_clk", "core_rst_n", "reg_rst_n", "scan_en"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Throughput and snoop latency from the testbench
[[goal]]
figure = "bench_ingress_permille"
min = 999

[[goal]]
figure = "bench_put_beats_permille"
min = 999

[[goal]]
figure = "bench_snoop_latency_cycles"
max = 9

# Outline fixed at RTL freeze: 833.328 x 379.350 um, about 2.2:1
[[goal]]
figure = "die_area_um2"
min = 316122
max = 316124
