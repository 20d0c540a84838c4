# Hold delay at the data pins that the record inputs reach by short paths, on the routed and extracted top
#
# A record input's minimum delay is 0 from the early side of the reference register, and its capture registers take
# the late side, so with the top's tree of about 400 ps a path from a west input needs some 50 ps more than its
# logic at FF. The hold repair put that delay next to the input buffers, where it stood on the long paths into the
# credit counters as well. Here the register data pins that miss the hold target from the named ports, and whose own
# setup slack is large, get delay cells in front of them alone, so that the ECO's removal of hold buffers from
# failing setup paths can then take the ones at the inputs out.
#
# cfg(endpoint_hold): {ports hold_target setup_floor delay_cell max_cells}, times in ps. A pin is delayed while its
# hold slack from the ports, at FF in function mode, is under hold_target and its setup slack stays above
# setup_floor.

proc endpoint_hold_slack {pin kind scene} {
  set paths [find_timing_paths -to $pin -path_delay $kind -scene $scene -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  get_property [lindex $paths 0] slack
}

proc endpoint_hold {} {
  global cfg
  lassign $cfg(endpoint_hold) ports hold_target setup_floor delay_cell max_cells
  set_mode func
  set ends [find_timing_paths -from [get_ports $ports] -path_delay min -scene func_FF -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $hold_target]
  set pins {}
  foreach end $ends {
    set pin [get_property $end endpoint]
    if {[get_property $pin is_port] || [get_full_name $pin] ni [lmap p $pins { get_full_name $p }]} {
      if {![get_property $pin is_port]} {
        lappend pins $pin
      }
    }
  }
  puts [format "endpoint hold: %d data pins under %.0f ps of hold slack from the record inputs" [llength $pins] \
    $hold_target]

  set added {}
  set held 0
  set index 0
  foreach pin $pins {
    set name [get_full_name $pin]
    set cells 0
    while {$cells < $max_cells && [endpoint_hold_slack $pin min func_FF] < $hold_target} {
      if {[endpoint_hold_slack $pin max func_SS] < $setup_floor} {
        incr held
        break
      }
      insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -buffer_name endpoint_hold_$index \
        -net_name endpoint_hold_$index
      foreach iterm [[[[ord::get_db_block] findITerm $name] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend added [[$iterm getInst] getName]
        }
      }
      incr index
      incr cells
    }
  }
  puts "endpoint hold: [llength $added] delay cells, $held pins left to the hold repair by their setup slack"
  return $added
}
