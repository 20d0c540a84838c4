# Slice partition, eight copies in rto_engine
include = "signoff/rto_slice.limits.toml"
design = "designs/rto_slice.json"

[files]
synth = "build/synth/rto_slice/synth.v"
def = "build/pnr/rto_slice/9_final.def"
gds = "build/pnr/rto_slice/rto_slice.gds"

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
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/synth/macros/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.v"]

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

# The mend runs of make bench-mends that the design file's bench, at the command's twelve runs with
# quantile_walk, histogram_edges and ack_backlog_order, has no room for. As a second bench of the same top they
# count for coverage and mutants, but not at a release.
[[extra_bench]]
top = "rto_engine_tb"
files = ["build/r10/src/model/rto_model_pkg.sv", "build/r10/src/tb/rto_engine_tb.sv"]
plusargs = ["+test=bist_pulse_ports", "+test=bist_pulse_drain", "+test=ack_behind_held_send"]
