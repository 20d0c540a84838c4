# Slice partition: eight identical copies in the engine
kind = "block"
kit = "asap7"
cells = 50000

# Scan shift from the tester
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# One third of the 3% drop budget; the top takes the rest
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

# Macro power at 1.0 GHz, estimates
[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.2

# Outline at the RTL freeze: 52% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 11000
