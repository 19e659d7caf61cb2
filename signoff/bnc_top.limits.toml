# bnc_top: shared top of the BVH node cache, with four bnc_bank partitions
kind = "block"
kit = "asap7"
cells = 32000                       # ceiling: twice the top's own estimate of 16,000

[limits]
ir_drop_pct = 2.0                   # top share of 2.4% at full load (3% at 1.25x)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_128x64 = 1.5 }                         # active SRAM power at 850 MHz (estimate)

[timing]
max_delay_ns = 1.176                # crossings between clk, hclk and tck

# CLOCKS
[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["func", "mbist"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "tck"
period_ns = 20.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.035]

# PORTS
[[timing.port]]
name = ["m_axi_*", "ahb_*"]
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["req*", "ret*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "m_axi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.64]

[[timing.port]]
name = "ahb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# THROUGHPUT AND LATENCY
[[goal]]
figure = "lookup_rate_margin"       # lookups per 1000 cycles per bank, against min(1, ENTRIES/14)
value = "bench_lookups_per_kcycle - 1000 * min(1, bench_entries / 14)"
min = 0

[[goal]]
figure = "bench_max_hit_latency"
max = 14
