# Release 1.3 settings, over those of the level

# Outline and pins stay those of release 1.2 at the chip
if {$design eq "rto_slice"} {
  set cfg(core_size) {116.532 88.830}
}

# Clock tree
# Every clock gate's net gets a root buffer of its own, and most gates drive a handful of flops, so a small root
# buffer serves them. The level's own root at its clock pin starts with it too.
set cfg(clock_root_buffer) BUFx4_ASAP7_75t_SL

# Repair after the tree
# With the slices' deeper tree the top's registers are clocked later, and the west pins' budget follows their mean
# arrival. The distributor's credit counters, ungated, are clocked up to 80 ps before that mean, so their paths from
# the west pins through the credit sums ended short. A buffer ahead of their clock pins gives them part of it back,
# and the top's repair aims further past its paths, after the tree and on the routed layout. Two or three buffers
# made the hold paths into the counters too short, and their hold buffers then stood on the setup paths.
if {$design eq "rto_engine"} {
  set cfg(clock_delay_sinks) {u_distributor.*_credits* BUFx4_ASAP7_75t_SL 1}
  set cfg(setup_margin) 25
  set cfg(eco_setup_margin) 10
}

# The top's port registers against the slices' registers, on the routed layout (port_balance.tcl): bounds of 50 ps
# at SS and 30 ps at FF (specification, Clocks), aimed at 80% of each, one BUFx2 a stage, at most two stages
if {$design eq "rto_engine"} {
  set cfg(port_balance) {50 30 0.8 BUFx2_ASAP7_75t_SL 2}
}

# Spare groups at placement, both levels
set cfg(spares_at_place) 1

# The top's constraints name the clock crossings by clock (constraints of release 1.3)
if {$design eq "rto_engine"} {
  set cfg(views_sdc) constraints/rto_engine_r13.views.sdc
}

# A trial's settings over these, for runs outside the release's own folders
if {[info exists ::env(FLOW_TRIAL)] && $::env(FLOW_TRIAL) ne ""} {
  source $::env(FLOW_TRIAL)
}
