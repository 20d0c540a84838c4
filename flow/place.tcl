# Placement: global placement, scan stitch by location, repair, detailed placement

source [file dirname [info script]]/kit.tcl
read_checkpoint 3_pdn
setup_timing

set_routing_layers -signal $cfg(min_layer)-$cfg(max_layer) -clock $cfg(min_layer)-$cfg(max_layer)
set_dont_use $cfg(dont_use)

global_placement -timing_driven -routability_driven -density $cfg(density) \
  -routability_target_rc_metric $cfg(routability_target) -random_seed 1

# Spare groups ahead of the stitch, so that their flops join the chains
if {[info exists cfg(spares_at_place)] && $cfg(spares_at_place)} {
  source [file dirname [info script]]/spares.tcl
  spares_place [ord::get_db_block] $design
}

source [file dirname [info script]]/scan_stitch.tcl

# A buffer at every port. buffer_ports passes over inputs that case analysis holds, so those get theirs here.
buffer_ports -inputs -outputs
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}
      || [$bterm getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell $cfg(port_buffer) -buffer_name input_buffer
}

# Case analysis holds the static mode pins in every mode, and repair passes over a constant net, so their slew is
# never repaired. At the top test_mode still crosses the die to every slice, so we lift its case analysis while the
# design is repaired.
set static_values {}
if {[info exists cfg(static_inputs)]} {
  foreach name $cfg(static_inputs) {
    set port [get_ports $name]
    dict set static_values $name [sta::pin_case_logic_value [sta::get_port_pin $port]]
    unset_case_analysis $port
  }
}

estimate_parasitics -placement
repair_design
dict for {name value} $static_values {
  set_case_analysis $value [get_ports $name]
}
detailed_placement
improve_placement
if {[info exists cfg(spares_at_place)] && $cfg(spares_at_place)} {
  spares_join_scan_enable [ord::get_db_block]
}

# Setup repair on the legal placement. Pins keep their order, so that the placed netlist stays close to the
# synthesized one for the equivalence check.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_place
write_checkpoint 4_place

# The netlist for equivalence leaves out the taps, which have no function and no timing view
write_verilog -remove_cells [list $cfg(tap_cell)] $build_dir/4_place.v

# Congestion and timing on global routes, read only: the checkpoint above keeps no routes
foreach {layers adjustment} $cfg(layer_adjustments) {
  set_global_routing_layer_adjustment $layers $adjustment
}
# The router writes its congestion report only when some edge overflows
file delete -force $build_dir/4_place_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $build_dir/4_place_congestion.rpt
estimate_parasitics -global_routing
report_stage 4_place_groute
