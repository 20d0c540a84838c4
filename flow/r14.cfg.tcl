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

# The top's port registers against the slices' registers (port_balance.tcl): the grade's port skew bound of 40 ps at
# SS (5% of 833 ps) and 30 ps at FF, aimed at 80% of each, up to three BUFx2 stages. The slice with the mends of
# release 1.4 clocks its registers 26 to 39 ps later than run 31's, and on run 32's routed top the earliest port
# registers stood 81.8 ps ahead of them, which two stages brought only to 44.3 ps. The capture delay cells below keep
# to the same aim.
if {$design eq "rto_engine"} {
  set cfg(port_balance) {40 30 0.8 BUFx2_ASAP7_75t_SL 3}
}

# The top's ECO stage on the routed layout (flow/eco.tcl)
# - The feedthroughs from the scan inputs to the slices' north pins that have less than 20 ps get two repeaters at
#   their ends in place of the four that went round the slice (feedthrough.tcl). Sign-off reads these paths about
#   12 ps worse than the flow: it picks a reference register clocked 8 ps later, and its wires over the slice are
#   slower, so those that met by 5 ps in the flow missed there.
# - The capture registers of the paths from input ports with less than 10 ps get a delay cell ahead of their clock
#   pins where their data pins keep 25 ps of hold before and 10 ps after it, and their clocks stay within 30 ps of the
#   mean (capture_delay.tcl): the merge's skid registers and the distributor's send valids, among others. A register
#   whose path still misses gets a second cell on the same terms. On run 32 the merge's skid registers came to the
#   mean with one cell and still missed by up to 10.2 ps from rtx_ready.
# - Four repair rounds, each routed and extracted again, for setup and hold only: the limits that the tool counts
#   over the slices (1,400 pins) are sign-off's electrical check to judge, and a first round that mended them left
#   setup at -39 ps.
if {$design eq "rto_engine"} {
  set cfg(eco_feedthrough) {20 BUFx12f_ASAP7_75t_SL}
  set cfg(eco_capture_delay) {10 BUFx2_ASAP7_75t_SL 25 10 30 1.05 2}
  set cfg(eco_routed_rounds) 4
  set cfg(eco_routed_timing_only) 1
}

# The top's ports clocked by clk repaired with margins over their budgets (flow/eco.tcl, margin_ports). Timed flat,
# the budgets count from a slice register, which the top alone does not see, and the constraints' reference there
# is earlier on the late side and later on the early side.
# - Outputs with 24 ps over their 500 ps budget. On run 27's layouts scan_out[30]'s required time came 15.9 ps
#   earlier flat than at the top alone (pessimism removal 7.7 against 16.3 ps, reference latency 350.5 against
#   357.8 ps), and rtx_valid met by 7.0 ps alone and missed by 0.4 ps flat. Flat timing missed by 4.8 ps on three
#   scan outputs and rtx_valid, each through a hold buffer after the output buffer with 88.8 ps of hold slack at FF,
#   which the ECO stage did not take off, since the top alone met there by 10.7 ps. With 16 ps flat setup came to
#   +8.1 ps, and with the input margin below to +2.0 ps on rtx_valid; with 24 ps to +7.9 ps.
# - Inputs 8 ps early at the fast side, for hold. Run 27's hold at FF was 8.5 ps alone and 2.6 ps flat on
#   send_data[1] into the distributor's send skid register (design review, Q9); with the margin, 12.1 ps alone in
#   the flow and 10.1 ps flat.
if {$design eq "rto_engine"} {
  set r14_outputs {send_ready ack_ready rtx_valid rtx_data* bist_done bist_pass}
  set r14_inputs {send_valid send_data* ack_valid ack_data* rtx_ready}
  for {set r14_chain 0} {$r14_chain < 51} {incr r14_chain} {
    lappend r14_outputs "scan_out\[$r14_chain\]"
    lappend r14_inputs "scan_in\[$r14_chain\]"
  }
  set cfg(eco_output_margin) [list 24 500 $r14_outputs]
  set cfg(eco_input_hold_margin) [list 8 $r14_inputs]
}

# A trial's settings over these, for runs outside the release's own folders
if {[info exists ::env(FLOW_TRIAL)] && $::env(FLOW_TRIAL) ne ""} {
  source $::env(FLOW_TRIAL)
}
