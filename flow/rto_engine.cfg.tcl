# Engine settings

source [file dirname [info script]]/chip.cfg.tcl

# Inputs
set cfg(netlist) $::env(NETLIST)
set cfg(sdc) $::env(SDC)
set cfg(views_sdc) constraints/rto_engine.views.sdc
set cfg(extra_lefs) [list $::env(SLICE_VIEWS)/rto_slice.lef]
set cfg(extra_libs) [list $::env(SLICE_VIEWS)/rto_slice_CORNER.lib]

# Floorplan
set cfg(margin_south) 1.08
set cfg(slice_halo) 0.54
# Channels between the columns, west to east. The middle one takes everything that crosses the spine from the south
# strip, and the merge queues stand in the last one, where the expiry buses come down from the spine. At 10 um both
# overflowed where they meet the spine.
set cfg(channels) {10.0 11.95 11.95}
# Length of each channel, above and below the spine, that is kept free of cells
set cfg(channel_mouth) 6.0

# Registers of each strip, by instance name
set cfg(strip_modules) {
  west {u_distributor.* u_time_base.*}
  east {u_merge.output_* u_merge.skid_* u_merge.rtx_valid*}
  south {u_regs.u_apb_slave.* u_apb_reset_sync.* u_mbist_ctrl.* u_bist_sync.*}
}
# Strips whose registers take the logic that feeds them alone
set cfg(strip_cones) {west}

# Pins: records west, requests east, the rest south
set cfg(pin_length) 0.6
set cfg(pins_west) {send_* ack_*}
set cfg(pins_east) {rtx_*}
set cfg(pins_south_middle) {clk rst_n pclk presetn apb_* test_mode scan_en bist_*}
set cfg(west_layer) M4
set cfg(east_layer) M4
set cfg(south_layer) M5

# Placement and routing
set cfg(min_layer) M2
set cfg(max_layer) M7
set cfg(density) 0.60
set cfg(routability_target) 1.0
# Mode pins that case analysis holds in every mode
set cfg(static_inputs) {test_mode}

# Scan: the top's own chains, clk first, pins on the south edge
set cfg(scan_clock_chains) {clk 3 pclk 1}
set cfg(scan_band) 2.16
set cfg(scan_pins_north) 0
set cfg(async_inputs) {rst_n presetn bist_mode bist_start}

# Clock tree
# The tree builder builds one tree from the south pin for the top's registers and the slices' clock pins, and
# allows for the slices' insertion delay from their timing views. A trunk for the slice pins, with the registers on
# a tree of their own, was built against it (clock_trunk.tcl, with clock_trunk set) and left more hold buffers and
# less setup slack; the run record on the top's clock gives both.
set cfg(clock_trunk) 0
set cfg(clock_trunk_port) clk
set cfg(clock_trunk_buffer) BUFx12f_ASAP7_75t_SL
set cfg(clock_trunk_delay_stages) 0
set cfg(clock_buffers) {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cfg(clock_root_buffer) BUFx12f_ASAP7_75t_SL
set cfg(clock_max_skew) 20
set cfg(clock_max_slew) 45
set cfg(detached_clock_pins) {}

# Repair after the tree
set cfg(setup_margin) 10
set cfg(hold_margin) 15
set cfg(tight_outputs) {}

# Routing
# A quarter of M2 to M5 is kept back for pin access and vias. M6 and M7 carry no pins at the top, only the expiry
# buses over the slices and the crossings, so they keep back less: at 0.25 the buses overflowed M6 by one track
# where they leave the slices' edges for the merge queues.
set cfg(layer_adjustments) {M2-M5 0.25 M6-M7 0.10}

# ECO on the routed database
set cfg(eco_setup_margin) 0
set cfg(eco_hold_margin) 5
# Hold slack, above the margin, that a hold buffer taken off a failing setup path must leave
set cfg(eco_hold_keep) 10

# Release 1.2 is laid out anew on release 1.1's slices, with the spare groups that release 1.1 brought placed with
# the layout
if {[info exists ::env(FLOW_RELEASE)] && $::env(FLOW_RELEASE) eq "1.2"} {
  set cfg(spares_at_place) 1
}
