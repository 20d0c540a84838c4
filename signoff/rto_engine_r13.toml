# Engine top level of release 1.3: a new layout of both levels with clock gates on the conditional loads, the function,
# ports, pins and outline of release 1.2
include = "signoff/rto_engine.limits.toml"
name = "rto_engine-r13"
design = "designs/rto_engine_r13.json"

[files]
synth = "build/synth13/rto_engine/synth.v"
def = "build/pnr13/rto_engine/9_final.def"
gds = "build/pnr13/rto_engine/rto_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/rto_engine_r13.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rto_engine_r13.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rto_engine_r13.bist.sdc"]

# Slices, from their own final layout: one timing view per corner, each written in a session of its own
[[macro]]
name = "rto_slice"
lef = "build/pnr13/rto_slice/rto_slice.lef"
gds = "build/pnr13/rto_slice/rto_slice.gds"
lib = { slow = "build/pnr13/rto_slice/rto_slice_SS.lib", typical = "build/pnr13/rto_slice/rto_slice_TT.lib", fast = "build/pnr13/rto_slice/rto_slice_FF.lib" }

# Macros inside the slices: the project's models, and run-time views without the macros' own power
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/synth13/macros/fakeregfile_128x64.lib" }
model = ["build/r13/src/rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/synth13/macros/fakeregfile_64x64.lib" }
model = ["build/r13/src/rtl/models/fakeregfile_64x64.v"]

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

# Drop-in for release 1.2 at the chip: the same pins and outline, and nothing else kept
[frozen]
start = "build/pnr12/rto_engine/9_final.def"
keep = ["pins", "outline"]
reason = "a new implementation of every layer of both levels with the function of release 1.2"

# Both latency bounds as in release 1.2, and the power of eight slices at their goal with the top's share of the
# target (specification, Power)
[[goal]]
figure = "bench_ack_clear_cycles"
max = 6

[[goal]]
figure = "bench_expiry_cycles"
max = 5

[[goal]]
figure = "power_mw"
max = 140.3

# The mend runs and histogram_edges (make bench-mends), for which the release's locked list of runs leaves no room. As a second bench of
# the same top they count for coverage and mutants, but not at a release.
[[extra_bench]]
top = "rto_engine_tb"
files = ["build/r13/src/model/rto_model_pkg.sv", "build/r13/src/tb/rto_engine_tb.sv"]
plusargs = ["+test=quantile_walk", "+test=bist_pulse_ports", "+test=ack_backlog_order", "+test=bist_pulse_drain", "+test=ack_behind_held_send", "+test=histogram_edges"]
