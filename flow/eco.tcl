# ECO on the routed database: the last setup and hold misses, on extracted parasitics

source [file dirname [info script]]/kit.tcl
read_checkpoint 7_route {SS FF}
setup_scenes

set_routing_layers -signal $cfg(min_layer)-$cfg(max_layer) -clock $cfg(min_layer)-$cfg(max_layer)
set_dont_use $cfg(dont_use)
foreach {layers adjustment} $cfg(layer_adjustments) {
  set_global_routing_layer_adjustment $layers $adjustment
}

extract_timing 8_eco_before
report_stage 8_eco_before

# Port budgets with margins, for the levels whose settings give them. Timed flat, the port budgets count from a slice
# register, not from the top's own reference, so the top alone sees more setup on its outputs and more hold on its
# inputs than flat timing does. While the ECO stage repairs, outputs clocked by clk take a margin over their budget
# (cfg(eco_output_margin): margin, budget and ports), and inputs clocked by clk arrive earlier by a margin at the
# fast side (cfg(eco_input_hold_margin): margin and ports). extract_timing reads the constraints again, and with
# them the budgets alone.
proc margin_ports {} {
  if {![info exists ::cfg(eco_output_margin)] && ![info exists ::cfg(eco_input_hold_margin)]} {
    return
  }
  source /opt/signoff/sdc.tcl
  if {[info exists ::cfg(eco_output_margin)]} {
    lassign $::cfg(eco_output_margin) margin budget ports
    foreach mode {func bist} {
      set_mode $mode
      set_output_delay {*}[at_mean_arrival clk] -max [expr {$budget + $margin}] [get_ports $ports]
    }
    puts [format "eco: outputs with %g ps over their %g ps budget" $margin $budget]
  }
  if {[info exists ::cfg(eco_input_hold_margin)]} {
    lassign $::cfg(eco_input_hold_margin) margin ports
    foreach mode $::cfg(modes) {
      set_mode $mode
      set_input_delay {*}[at_mean_arrival clk] -min [expr {-$margin}] [get_ports $ports]
    }
    puts [format "eco: inputs %g ps early at the fast side" $margin]
  }
  set_mode [lindex $::cfg(modes) 0]
  puts [format "eco: with the port margins, setup %.1f ps and hold %.1f ps" [sta::worst_slack -max] \
    [sta::worst_slack -min]]
}
margin_ports

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set balance [info exists cfg(port_balance)]
if {!$balance && $setup >= $cfg(eco_setup_margin) && $hold >= $cfg(eco_hold_margin)} {
  puts [format "eco: setup %.1f ps and hold %.1f ps meet their margins, nothing to change" $setup $hold]
} else {
  # Hold buffers on failing setup paths
  # Hold repair before routing judged the clock on estimated wires, and detailed routing moved some capture clocks
  # by tens of ps, so buffers it put on setup paths can stand where hold at FF has long been met. We take such a
  # buffer out where the hold slack through it, less its delay at SS, stays above the hold margin. The SS delay
  # overstates the FF one, and slack is read again after each removal. A level without cfg(eco_hold_keep) keeps them.
  set candidates {}
  set ends {}
  if {[info exists cfg(eco_hold_keep)]} {
    set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $cfg(eco_setup_margin)]
  }
  foreach end $ends {
    set points [get_property $end points]
    for {set index [expr {[llength $points] - 1}]} {$index > 0} {incr index -1} {
      set pin [get_property [lindex $points $index] pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_property $pin instance]
      set name [get_full_name $inst]
      if {[string match hold* $name] && [string match BUF* [get_property $inst ref_name]]
          && ![dict exists $candidates $name]} {
        dict set candidates $name [expr {[get_property [lindex $points $index] arrival] \
          - [get_property [lindex $points [expr {$index - 1}]] arrival]}]
      }
    }
  }

  set removed {}
  dict for {name delay} $candidates {
    if {[get_property [get_pins $name/Y] slack_min] - $delay >= $cfg(eco_hold_margin) + $cfg(eco_hold_keep)} {
      remove_buffers $name
      lappend removed $name
    }
  }
  puts [format "eco: %d hold buffers off %d failing setup paths, setup %.1f ps, hold %.1f ps" [llength $removed] \
    [llength $ends] [sta::worst_slack -max] [sta::worst_slack -min]]

  # Only the cells that the repair adds or resizes may move.
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  global_route -start_incremental

  # Late feedthroughs from ports to slice pins get their repeaters planned again (feedthrough.tcl), for the levels
  # whose settings ask for it
  if {[info exists cfg(eco_feedthrough)]} {
    source [file dirname [info script]]/feedthrough.tcl
    feedthrough_repeaters {*}$cfg(eco_feedthrough)
  }

  # The port registers' clocks against the slices' registers (port_balance.tcl), ahead of the repair, which then
  # sees the data paths with the clocks moved
  if {$balance} {
    source [file dirname [info script]]/port_balance.tcl
    port_balance
    set setup [sta::worst_slack -max]
  }
  if {$setup < $cfg(eco_setup_margin)} {
    repair_timing -setup {*}$cfg(repair_setup_options) -setup_margin $cfg(eco_setup_margin)
  }
  repair_timing -hold -hold_margin $cfg(eco_hold_margin)
  detailed_placement
  foreach inst $locked {
    if {![catch {$inst getName}]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement
  global_route -end_incremental

  detailed_route -bottom_routing_layer $cfg(min_layer) -top_routing_layer $cfg(max_layer) \
    -output_drc $build_dir/8_eco_drc.rpt -verbose 1
  extract_timing 8_eco
}

# Useful skew at the capture registers of the paths from input ports that still miss (capture_delay.tcl), for the
# levels whose settings ask for it
if {[info exists cfg(eco_capture_delay)]} {
  report_stage 8_eco_routed
  source [file dirname [info script]]/capture_delay.tcl
  capture_delay_routed 8_eco {*}$cfg(eco_capture_delay)
}

# Repair rounds on the routed layout, each routed and extracted again, for the levels whose settings ask for them.
# The command is the layout tool's own, so its call stands with the tools (tools/README.rst).
if {[info exists cfg(eco_routed_rounds)]} {
  report_stage 8_eco_first
  margin_ports
  source $::env(ECO_ROUTED_HOOK)
  extract_timing 8_eco
}

report_stage 8_eco
write_checkpoint 8_eco
