# Slice partition: eight identical copies in the engine, 1.2 GHz grade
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
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

# One third of the 3% drop budget; the top takes the rest
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

# Macro power at 1.2 GHz: the 1.0 GHz estimates of 2.0 and 1.2 mW scaled with the clock
[power]
macro_mw.fakeregfile_128x64 = 2.4
macro_mw.fakeregfile_64x64 = 1.44

# Outline of release 1.3
[[goal]]
figure = "die_area_um2"
max = 11000
