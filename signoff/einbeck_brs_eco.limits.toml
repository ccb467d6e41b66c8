# einbeck-brs, barrier reduction slice, release 1.2 (12 release credits, revision 1) laid out in
# release 1.1's outline: the specification's limits, the same as the block's.
kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000 standard cells, a ceiling

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # supply straps on M8 and M9

[power.macro_mw]               # SRAM activity assumed for IR analysis
fakeram_256x128 = 4.0
fakeram_256x64 = 2.0
fakeram7_256x32 = 1.2

# Clocks, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

# Clocks, scan shift mode
[[timing.clock]]
name = ["core_clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets, functional mode
[[timing.port]]
name = ["arr_*", "rsp_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["rel_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Port budgets, scan shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Sustained throughput: banks/2 arrivals and as many release messages per cycle
[[goal]]
figure = "arrival_rate_of_banks_half"
value = "bench_arrivals_per_cycle / (bench_banks / 2)"
min = 0.995

[[goal]]
figure = "release_rate_of_banks_half"
value = "bench_releases_per_cycle / (bench_banks / 2)"
min = 0.995

# Fixed status latency: at most 8 cycles, the same to every bank
[[goal]]
figure = "bench_status_latency_max_cycles"
max = 8

[[goal]]
figure = "status_latency_spread_cycles"
value = "bench_status_latency_max_cycles - bench_status_latency_min_cycles"
max = 0

# Outline frozen at RTL freeze: die 228.31 x 198.72 um, core 226.15 x 196.56 um,
# 56% utilization at the floorplan, aspect 1.151
[[goal]]
figure = "die_area_um2"
max = 45371
