# Engine top level with eight hardened slices, 1.2 GHz grade
kind = "block"
kit = "asap7"
cells = 24000

[timing]
max_delay_ns = 0.833

# Scan shift from the tester, both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

# APB clock, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Every port in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# APB
[[timing.port]]
name = "apb_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Record streams and every other port on clk: the chip's wiring to the same pins keeps 450 and 500 ps
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Two thirds of the 3% drop budget; each slice takes the rest
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sustained workload: records accepted per 1,000 cycles
[[goal]]
figure = "bench_send_rate_permille"
min = 1000

[[goal]]
figure = "bench_ack_rate_permille"
min = 1000

# Fixed latencies, in core cycles
[[goal]]
figure = "bench_ack_clear_cycles"
max = 7

[[goal]]
figure = "bench_expiry_cycles"
max = 7

# One BIST run over all 64 macros, in core cycles
[[goal]]
figure = "bench_bist_cycles"
max = 10000

# Power on the workload within the envelope that the chip carries for release 1.2
[[goal]]
figure = "power_mw"
max = 166.9

# Outline of release 1.3
[[goal]]
figure = "die_area_um2"
max = 113000
