# Slice settings

source [file dirname [info script]]/chip.cfg.tcl

# Inputs
set cfg(netlist) $::env(NETLIST)
set cfg(sdc) $::env(SDC)
set cfg(views_sdc) constraints/rto_slice.views.sdc
set cfg(extra_lefs) {}
set cfg(extra_libs) {}

# Floorplan
# The pins sit in the 1.08 um above the rows, clear of the supply straps. The south margin is a multiple of both the
# row height and the M4 pitch, so that the macro row is flush with the core edge and its pins are on M4 tracks.
set cfg(utilization) 0.52
# The outline of the first layout stays whatever a later netlist's area, since the chip holds the slices' pins
set cfg(core_size) {116.532 88.830}
set cfg(margin_x) 0.0
set cfg(margin_south) 2.16
set cfg(margin_north) 1.08
set cfg(macro_halo) 1.08

# Pins along the spine edge, west to east
set cfg(pin_layer) M5
set cfg(pin_length) 0.6
set cfg(pins_west) {send_* ack_* time_now*}
set cfg(pins_middle) {rst_n cfg_* hist_clear halve_tick path_* event_* clk bist_* slice_* test_mode scan_*}
set cfg(pins_east) {expiry_*}

# Placement and routing
set cfg(min_layer) M2
set cfg(max_layer) M5
set cfg(density) 0.62
# Placement aims at 85% of the routing capacity: at the default of 100% the global route overflowed by a track
# where the histogram channels meet the logic band
set cfg(routability_target) 0.85
set cfg(layer_adjustments) {M2-M5 0.25}

# Scan: one clock over every open chain port, pins on the north edge
set cfg(scan_clock_chains) {clk all}
set cfg(scan_band) 1.08
set cfg(scan_pins_north) 1
set cfg(async_inputs) {}

# Clock tree
set cfg(clock_buffers) {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cfg(clock_root_buffer) BUFx12f_ASAP7_75t_SL
set cfg(clock_max_skew) 20
set cfg(clock_max_slew) 45
set cfg(clock_trunk) 0
set cfg(detached_clock_pins) {rclk wclk}

# Repair after the tree
set cfg(setup_margin) 10
set cfg(hold_margin) 15
# The top times the chain outputs at 1 GHz in function mode, from the top row's slices down to its south pins, and
# has about 130 ps less for them than the slice's own budget assumes.
set cfg(tight_outputs) {scan_out*}
set cfg(tight_output_share) 0.75

# ECO on the routed database
set cfg(eco_setup_margin) 0
set cfg(eco_hold_margin) 5
