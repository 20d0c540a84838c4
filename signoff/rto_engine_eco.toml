# Engine top level of release 1.1: the release 1.0 layout with the retransmit port telemetry and spare cells
include = "signoff/rto_engine.limits.toml"
name = "rto_engine-eco"
design = "designs/rto_engine_eco.json"

# The reference is the patched sources' synthesized netlist
[files]
synth = "build/synth/rto_engine_eco/synth.v"
def = "build/pnr/rto_engine_eco/9_final.def"
gds = "build/pnr/rto_engine_eco/rto_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/rto_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rto_engine.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rto_engine.bist.sdc"]

# Slices, from their own final layout: one timing view per corner, each written in a session of its own
[[macro]]
name = "rto_slice"
lef = "build/pnr/rto_slice_eco/rto_slice.lef"
gds = "build/pnr/rto_slice_eco/rto_slice.gds"
lib = { slow = "build/pnr/rto_slice_eco/rto_slice_SS.lib", typical = "build/pnr/rto_slice_eco/rto_slice_TT.lib", fast = "build/pnr/rto_slice_eco/rto_slice_FF.lib" }

# Macros inside the slices: the project's models, and run-time views without the macros' own power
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

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "bist"]
reason = "outside pins, each asserted and released through a two-flop reset synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers and the tester drives both resets in step with the clocks"

# Memory test controls
[[crossing]]
scheme = "synchroniser"
from = ["bist_mode", "bist_start"]
reason = "outside pins, each through a two-flop synchronizer on clk"

# APB access: a four-phase request and acknowledge, each through a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_apb_slave.request$*"]
reason = "request level from pclk, held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_reg_file.acknowledge$*"]
reason = "acknowledge level from clk, held until the request falls"

# Held request and response, loaded only under the synchronized handshake
[[crossing]]
scheme = "qualified"
from = ["u_regs.u_apb_slave.request_address*", "u_regs.u_apb_slave.request_write*", "u_regs.u_apb_slave.request_wdata*"]
reason = "address and data are held from the request's rise until the acknowledge, and read on clk only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_reg_file.response_rdata*", "u_regs.u_reg_file.response_error*"]
reason = "the response is held while the acknowledge is high, and read on pclk only behind the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

# The APB slave takes a transfer when apb_sel rises (its setup phase) and raises apb_ready for exactly one cycle,
# which always falls in the access phase, so apb_enable carries nothing that the slave needs.
[[allow]]
what = "unread_input"
names = ["apb_enable"]
reason = "a transfer is taken in its setup phase and completed in its access phase without reading PENABLE"

# Only TSN[11:0] is stored and compared, and the records' spare bits are ignored by the interface, so these inputs
# have no load: send_data[31:20] and ack_data[31:20] (TSN[23:12]), send_data[47:33] and ack_data[47:32].
[[allow]]
what = "unread_input"
names = ["send_data[20]", "send_data[21]", "send_data[22]", "send_data[23]", "send_data[24]", "send_data[25]", "send_data[26]", "send_data[27]", "send_data[28]", "send_data[29]", "send_data[30]", "send_data[31]", "send_data[33]", "send_data[34]", "send_data[35]", "send_data[36]", "send_data[37]", "send_data[38]", "send_data[39]", "send_data[40]", "send_data[41]", "send_data[42]", "send_data[43]", "send_data[44]", "send_data[45]", "send_data[46]", "send_data[47]", "ack_data[20]", "ack_data[21]", "ack_data[22]", "ack_data[23]", "ack_data[24]", "ack_data[25]", "ack_data[26]", "ack_data[27]", "ack_data[28]", "ack_data[29]", "ack_data[30]", "ack_data[31]", "ack_data[32]", "ack_data[33]", "ack_data[34]", "ack_data[35]", "ack_data[36]", "ack_data[37]", "ack_data[38]", "ack_data[39]", "ack_data[40]", "ack_data[41]", "ack_data[42]", "ack_data[43]", "ack_data[44]", "ack_data[45]", "ack_data[46]", "ack_data[47]"]
reason = "upper TSN bits and spare record bits, which the interface defines as not stored or ignored"

# Bits 47:44 of a retransmit request are zero by the interface's record format.
[[allow]]
what = "constant_output"
names = ["rtx_data[44]", "rtx_data[45]", "rtx_data[46]", "rtx_data[47]"]
reason = "zero bits of the retransmit request format"

# Unchanged since the final layout of release 1.0
[frozen]
start = "build/pnr/rto_engine/9_final.def"
keep = ["placement", "pins", "outline", "clock_tree"]
except = ["u_merge.rtx_*_tap*", "u_regs.u_reg_file.rtx_*", "eco_clock_*", "spare_*", "eco_spare_clock_*"]
reason = "u_merge.rtx_*_tap* and u_regs.u_reg_file.rtx_*: the flops of the retransmit port telemetry; eco_clock_*: a clock buffer for each group of up to twelve of them, fed from the nearest ungated leaf of release 1.0, whose sinks are near the 60 ps clock slew limit; spare_*: the spare groups of release 1.1; eco_spare_clock_*: a clock buffer for each spare flop beside the nearest ungated leaf's flop"

# Targets of the change: both latency bounds as they were, and no start cell moved
[[goal]]
figure = "bench_ack_clear_cycles"
max = 6

[[goal]]
figure = "bench_expiry_cycles"
max = 5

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
