# Useful skew at the capture registers of late paths from the top's input ports, on the routed and extracted layout
#
# An input port's budget counts from the late side of the register nearest the mean clock arrival, and its capture
# register takes the early side of its own clock, so a capture register clocked at or before the mean gives its path
# the whole spread of the 5% derates on the top's 400 to 440 ps tree. The merge's skid registers behind rtx_ready
# are such registers: their paths from the port miss setup by a few ps, while their data pins keep 35 ps or more of
# hold and their outputs 350 ps of setup. Each register at the end of a path that still misses setup gets one delay
# cell of its own ahead of its clock pin, where the hold slack at its data pin stays above the given amount and its
# clock stays within the given distance of the mean. The scan input's hold is left to the repair that follows,
# since its paths have the whole shift period for setup.
#
# The distance to the mean counts from the clock's late arrival at the slow corner, divided by the constraints' late
# derate, against mean_clock_arrival at the slow corner. On the layout of run 19 this put the port register that
# sign-off found furthest from its mean (28.7 ps early, against a bound of 41.65 ps) at 23.9 ps early: a bound of 30
# ps here leaves sign-off's bound about 7 ps beyond that difference.
#
# cfg(eco_capture_delay): {slack_ps cell hold_before_ps hold_after_ps mean_skew_ps late_derate ?stages?}: the paths
# under slack_ps, the delay cell, the hold slack at the data pin before and after it, the distance to the mean, the
# constraints' late derate, and how many delay cells a register may get in all (one if not given). A register gets a
# further cell only where its path still misses after the one before.
#
# Some of these registers also talk to a slice, and so fall under the port skew bound. Where the level's settings
# give cfg(port_balance), such a register keeps its delay cell only while its skew against those slices' registers
# stays inside the share of the bound that the port balance aims at (port_balance.tcl), at both corners.

# Registers at the end of the paths from input ports under the slack: register name -> data pin
proc capture_delay_ends {slack_ps} {
  set registers {}
  set ends [find_timing_paths -path_delay max -from [all_inputs] -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $slack_ps]
  foreach end $ends {
    set points [get_property $end points]
    if {![get_property [get_property [lindex $points 0] pin] is_port]} {
      continue
    }
    set pin [get_property [lindex $points end] pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set register [get_property $pin instance]
    if {![get_property [get_property $register liberty_cell] is_sequential]} {
      continue
    }
    set name [get_full_name $register]
    if {![dict exists $registers $name]} {
      dict set registers $name [get_full_name $pin]
    }
  }
  return $registers
}

proc capture_delay_registers {slack_ps cell hold_keep hold_after skew_limit late_derate {stages 1}} {
  set mean [mean_clock_arrival clk [lindex $::cfg(modes) 0]_SS]

  # Registers under the port skew bound
  set port_registers {}
  if {[info exists ::cfg(port_balance)]} {
    lassign $::cfg(port_balance) ss_limit ff_limit aim_share
    set ss_aim [expr {$aim_share * $ss_limit}]
    set ff_aim [expr {$aim_share * $ff_limit}]
    set slices [balance_slices $::env(SLICE_VIEWS)]
    set port_registers [balance_registers]
  }

  set delayed 0
  set moved {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set registers [capture_delay_ends $slack_ps]
    set candidates [dict size $registers]
    set moved_now {}
    dict for {name data_pin} $registers {
      if {$stage > 1 && $name ni $moved} {
        incr candidates -1
        continue
      }
      set hold [get_property [get_pins $data_pin] slack_min]
      if {$hold < $hold_keep} {
        puts [format "capture delay: %s kept, %.1f ps of hold at %s" $name $hold $data_pin]
        continue
      }
      set clock_pin [get_pins $name/CLK]
      set buffer [insert_buffer -buffer_cell $cell -load_pins [list [get_full_name $clock_pin]] \
        -buffer_name capture_delay -net_name capture_delay]
      set late [expr {[get_property $clock_pin arrival_max_rise] / $late_derate}]
      set hold [get_property [get_pins $data_pin] slack_min]
      set port_skew ""
      if {[dict exists $port_registers $name]} {
        lassign [balance_skews $name [dict get $port_registers $name] $slices] late_low late_high early_low early_high
        if {$late_high > $ss_aim || $early_high > $ff_aim} {
          set port_skew [format "port skew %.1f ps at SS and %.1f ps at FF" $late_high $early_high]
        }
      }
      if {$late - $mean > $skew_limit || $hold < $hold_after || $port_skew ne ""} {
        remove_buffers [list [get_full_name $buffer]]
        puts [format "capture delay: %s taken back, clock %.1f ps after the mean, hold %.1f ps %s" $name \
          [expr {$late - $mean}] $hold $port_skew]
        continue
      }
      puts [format "capture delay: %s clock %.1f ps after the mean, hold %.1f ps at %s" $name [expr {$late - $mean}] \
        $hold $data_pin]
      lappend moved_now $name
      incr delayed
    }
    puts "capture delay: stage $stage, [llength $moved_now] of $candidates registers"
    set moved $moved_now
    if {[llength $moved] == 0} {
      break
    }
  }
  puts "capture delay: $delayed delay cells"
}

# The step on the routed layout: the delay cells placed among locked cells, routed, and the layout extracted again
proc capture_delay_routed {stage slack_ps cell hold_keep hold_after skew_limit late_derate {stages 1}} {
  global cfg
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  capture_delay_registers $slack_ps $cell $hold_keep $hold_after $skew_limit $late_derate $stages
  detailed_placement
  foreach inst $locked {
    if {![catch {$inst getName}]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $cfg(min_layer) -top_routing_layer $cfg(max_layer) \
    -output_drc $::build_dir/${stage}_capture_drc.rpt -verbose 1
  extract_timing $stage
}
