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

# Hold delay at the data pins that the record inputs reach by short paths, in the ECO stage (endpoint_hold.tcl):
# up to 30 ps of hold slack at FF, on pins with 150 ps of setup slack to spare, BUFx2 cells, at most three a pin
if {$design eq "rto_engine"} {
  set cfg(endpoint_hold) {{send_* ack_* rtx_ready} 30 150 BUFx2_ASAP7_75t_R 3}
}

# A trial's settings over these, for runs outside the release's own folders
if {[info exists ::env(FLOW_TRIAL)] && $::env(FLOW_TRIAL) ne ""} {
  source $::env(FLOW_TRIAL)
}
