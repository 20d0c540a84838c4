# Slice partition of release 1.1: the release 1.0 layout with spare cells, function unchanged
include = "signoff/rto_slice.limits.toml"
name = "rto_slice-eco"
design = "designs/rto_slice_eco.json"

# The slice's logic is that of release 1.0, so its synthesized netlist stays the reference
[files]
synth = "build/synth/rto_slice/synth.v"
def = "build/pnr/rto_slice_eco/9_final.def"
gds = "build/pnr/rto_slice_eco/rto_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/rto_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rto_slice.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rto_slice.bist.sdc"]

# Port budgets from the spine hop: 420 um on M4 with three BUFx12f repeaters, 263 ps at SS with derates
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 35.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan shift: 30% of the tester's cycle on each side, as at the top
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Macros: the project's models, and run-time views without the macros' own power
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/synth/macros/fakeregfile_128x64.lib" }
model = ["build/eco/src/rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/synth/macros/fakeregfile_64x64.lib" }
model = ["build/eco/src/rtl/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

# The slice's clock gates take scan_en as their test enable, and its reset arrives registered from the top, which
# applies the test-mode bypass there, so test_mode has no load inside the slice. The pin stays so that every slice
# pin of the test interface lines up with the top's test buses.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test-mode reset bypass is applied at the top; the slice's clock gates use scan_en"

# Unchanged since the final layout of release 1.0
[frozen]
start = "build/pnr/rto_slice/9_final.def"
keep = ["placement", "pins", "outline", "clock_tree"]
except = ["spare_*"]
reason = "spare_*: the spare groups of release 1.1, placed in free sites, with each spare flop on the nearest ungated clock leaf"

# Targets of the change: no start cell moved
[[goal]]
figure = "cells_moved"
max = 0

# The mend runs of make bench-mends that the design file's bench, at the command's twelve runs with
# walk_and_edges (quantile_walk and histogram_edges in one run), has no room for. As a second bench of the same
# top they count for coverage and mutants, but not at a release.
[[extra_bench]]
top = "rto_engine_tb"
files = ["build/eco/src/model/rto_model_pkg.sv", "build/eco/src/tb/rto_engine_tb.sv"]
plusargs = ["+test=bist_pulse_ports", "+test=ack_backlog_order", "+test=bist_pulse_drain", "+test=ack_behind_held_send"]
