# Routed repair at the end of the layout's ECO stage (flow/eco.tcl), for the levels whose settings give
# cfg(eco_routed_rounds)
# laypnr's repair_routed_timing repairs setup, hold and the electrical limits on extracted parasitics, routes the
# changed nets, extracts again, and takes back a round that does not gain. With -all_gains a round that gains at all
# is routed, and a narrow miss also gets its late nets shortened and its late registers' clocks moved.
# With cfg(eco_routed_timing_only) set, the rounds repair setup and hold only (-skip_design), and the electrical
# limits are left to sign-off.
set eco_routed_options {}
if {[info exists cfg(eco_routed_timing_only)] && $cfg(eco_routed_timing_only)} {
  lappend eco_routed_options -skip_design
}
repair_routed_timing -rounds $cfg(eco_routed_rounds) -all_gains {*}$eco_routed_options \
  -setup_margin $cfg(eco_setup_margin) -hold_margin $cfg(eco_hold_margin) \
  -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
  -repair_args $cfg(repair_setup_options) \
  -route_args [list -bottom_routing_layer $cfg(min_layer) -top_routing_layer $cfg(max_layer)]
