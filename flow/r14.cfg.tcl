# Release 1.4 settings, over those of release 1.3: the 1.2 GHz grade

# Constraints at 833 ps
if {$design eq "rto_engine"} {
  set cfg(views_sdc) constraints/rto_engine_r14.views.sdc
} else {
  set cfg(views_sdc) constraints/rto_slice_r14.views.sdc
}

# Budgets from the extracted mean arrival
# The port budgets count from the register nearest the mean clock arrival, which the constraints pick when they are
# read. Read before extraction they picked one that came 30 to 55 ps off the mean on the routed top, so the repair
# after routing aimed at budgets that sign-off does not use. They are read again after each extraction.
set cfg(constraints_after_extraction) 1

# Setup repair may rebuild cones of logic: at the top this took the worst setup at the final stage from -29.7 to
# -18.5 ps, and the slice's from +22.2 to +26.2 ps
set cfg(repair_setup_options) {-skip_pin_swap -remap}

# The ends of the west and east strips, outside the record pins' boxes, take no placed cells
set cfg(strip_ends_blocked) 1

# A trial's settings over these, for runs outside the release's own folders
if {[info exists ::env(FLOW_TRIAL)] && $::env(FLOW_TRIAL) ne ""} {
  source $::env(FLOW_TRIAL)
}
