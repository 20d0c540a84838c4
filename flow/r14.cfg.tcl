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

# The top's ECO stage on the routed layout (flow/eco.tcl)
# - The feedthroughs from the scan inputs to the slices' north pins that have less than 20 ps get two repeaters at
#   their ends in place of the four that went round the slice (feedthrough.tcl). Sign-off reads these paths about
#   12 ps worse than the flow: it picks a reference register clocked 8 ps later, and its wires over the slice are
#   slower, so those that met by 5 ps in the flow missed there.
# - The capture registers of the paths from input ports with less than 10 ps get a delay cell ahead of their clock
#   pins where their data pins keep 25 ps of hold before and 10 ps after it, and their clocks stay within 30 ps of the
#   mean (capture_delay.tcl): the merge's skid registers and the distributor's send valids, among others.
# - Four repair rounds, each routed and extracted again, for setup and hold only: the limits that the tool counts
#   over the slices (1,400 pins) are sign-off's electrical check to judge, and a first round that mended them left
#   setup at -39 ps.
if {$design eq "rto_engine"} {
  set cfg(eco_feedthrough) {20 BUFx12f_ASAP7_75t_SL}
  set cfg(eco_capture_delay) {10 BUFx2_ASAP7_75t_SL 25 10 30 1.05}
  set cfg(eco_routed_rounds) 4
  set cfg(eco_routed_timing_only) 1
}

# A trial's settings over these, for runs outside the release's own folders
if {[info exists ::env(FLOW_TRIAL)] && $::env(FLOW_TRIAL) ne ""} {
  source $::env(FLOW_TRIAL)
}
