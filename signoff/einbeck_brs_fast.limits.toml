# einbeck-brs, barrier reduction slice, 1.25 GHz speed grade in release 2.0's outline: the
# specification's limits at an 800 ps core clock.
kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000 standard cells, a ceiling

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # supply straps on M8 and M9

# SRAM activity assumed for IR analysis: 4, 2 and 1.2 mW at 1.1 GHz, scaled by 1.25/1.1
[power.macro_mw]
fakeram_256x128 = 4.55
fakeram_256x64 = 2.28
fakeram7_256x32 = 1.37

# Clocks, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8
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

# Hold margin inside the block, every mode and corner, kept for a top's flat timing, which
# reads hold inside a block 4 to 6 ps worse than the block alone
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# Release 2.0's slot on the switch die (die 208.224 x 196.02 um, 40,816.07 um2)
[[goal]]
figure = "die_area_um2"
max = 40817
