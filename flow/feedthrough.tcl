# Repeaters of late feedthroughs from an input port to a slice pin, planned again on the routed layout
#
# A port's wire to a slice pin can reach it only around the slice for its repeaters, which stand in rows outside the
# slices, and the repair before routing strings them along that way: on the top of release 1.4 the scan inputs at
# the south edge reached a slice's pins on its north edge through four buffers placed 60 um west and then 115 um
# east of the straight way, 84 ps of buffers for a wire whose shortest route over the slice takes 43 ps. Where such
# a path still misses setup, its buffers come out and two new ones stand at its ends, one beside the port and one
# beside the slice's pin outside its edge, so that the wire between them crosses the slice on the upper layers. The
# repair after routing then sizes or buffers them again if the wire needs it.
#
# cfg(eco_feedthrough): {slack_ps cell}: the paths under slack_ps, and the buffer to place at each end.

proc feedthrough_xy {block pin} {
  if {[get_property $pin is_port]} {
    set box [[$block findBTerm [get_full_name $pin]] getBBox]
  } else {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set box [$iterm getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A point beside the pin, off the block's edge, in microns
proc feedthrough_outside {block pin offset} {
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  lassign [feedthrough_xy $block $pin] x y
  set box [$inst getBBox]
  set distances [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
  switch $nearest {
    0 {set x [expr {[$box xMin] - $offset}]}
    1 {set x [expr {[$box xMax] + $offset}]}
    2 {set y [expr {[$box yMin] - $offset}]}
    3 {set y [expr {[$box yMax] + $offset}]}
  }
  list [expr {$x / 1000.0}] [expr {$y / 1000.0}]
}

# A point beside the port, inside the core, in microns
proc feedthrough_inside {block port offset} {
  lassign [feedthrough_xy $block $port] x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin] + $offset), [$core xMax] - $offset)}]
  set y [expr {min(max($y, [$core yMin] + $offset), [$core yMax] - $offset)}]
  list [expr {$x / 1000.0}] [expr {$y / 1000.0}]
}

proc feedthrough_repeaters {slack_ps cell} {
  set block [ord::get_db_block]
  set offset 2000
  # The paths first, by name, since the edits below delete pins that later paths pass
  set plans {}
  set ends [find_timing_paths -path_delay max -from [all_inputs] -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $slack_ps]
  foreach end $ends {
    set points [get_property $end points]
    set start [get_property [lindex $points 0] pin]
    set finish [get_property [lindex $points end] pin]
    if {![get_property $start is_port] || [get_property $finish is_port]} {
      continue
    }
    set target [$block findInst [get_full_name [get_property $finish instance]]]
    if {$target eq "NULL" || ![$target isBlock]} {
      continue
    }
    # Every cell between the port and the slice pin must be a buffer with one load
    set buffers {}
    set plain 1
    foreach point [lrange $points 1 end-1] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_property $pin instance]
      if {![get_property [get_property $inst liberty_cell] is_buffer]
          || [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] != 1} {
        set plain 0
        break
      }
      lappend buffers [get_full_name $inst]
    }
    if {!$plain || [llength $buffers] < 2 || [dict exists $plans [get_full_name $finish]]} {
      continue
    }
    dict set plans [get_full_name $finish] [list [get_full_name $start] $buffers [get_property $end slack]]
  }
  dict for {finish plan} $plans {
    lassign $plan start buffers slack
    remove_buffers $buffers
    insert_buffer -buffer_cell $cell -load_pins [list $finish] \
      -location [feedthrough_outside $block [get_pins $finish] $offset] -buffer_name feed_end -net_name feed_end
    insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects [get_ports $start]]] \
      -location [feedthrough_inside $block [get_ports $start] $offset] -buffer_name feed_start -net_name feed_start
    puts [format "feedthrough: %s to %s, %d buffers for 2, slack %.1f ps" $start $finish [llength $buffers] $slack]
  }
  puts "feedthrough: [dict size $plans] paths planned again"
}
