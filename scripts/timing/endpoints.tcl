# Worst path to every endpoint of one level, one stage, one mode and one corner, for scripts/timing/report.py

foreach name {TIMING_LEVEL TIMING_STAGE TIMING_MODE TIMING_CORNER TIMING_SDC TIMING_OUT MACRO_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "endpoints: $name is not set"
    exit 1
  }
}
set level $::env(TIMING_LEVEL)
set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set out_file $::env(TIMING_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Cell and macro Liberty of the corner
# The kit ships two SIMPLE_RVT_FF files under one library name, and we keep the one dated like the rest.
set libs {}
foreach flavor {RVT LVT SLVT} {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavor}_${corner}_nldm_2*.lib*]] {
    if {![string match *_250407.* $lib]} {
      lappend libs $lib
    }
  }
}
lappend libs {*}$::env(MACRO_LIBS)
if {$level eq "engine"} {
  lappend libs $::env(SLICE_LIB)
}

# Design of the stage
# The placed database carries its own LEF. The netlists link from Liberty alone, and the flat design reads each slice
# copy's parasitics under its instance path.
switch $stage {
  place {
    foreach lib $libs {
      read_liberty $lib
    }
    read_db $::env(TIMING_DB)
  }
  synth - routed {
    foreach lib $libs {
      read_liberty $lib
    }
    if {$level eq "flat"} {
      read_verilog $::env(SLICE_NETLIST)
    }
    read_verilog $::env(TIMING_NETLIST)
    if {![link_design -no_black_boxes $::env(TIMING_TOP)]} {
      error "$::env(TIMING_TOP) did not link"
    }
  }
  default {
    error "unknown stage $stage"
  }
}

set slices [get_cells -quiet -filter "ref_name == rto_slice" *]
if {$level ne "slice" && [llength $slices] != 8} {
  error "expected 8 slice copies, found [llength $slices]"
}
if {$stage eq "routed"} {
  read_spef $::env(TIMING_SPEF)
  if {$level eq "flat"} {
    foreach slice $slices {
      read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
    }
  }
}

# Constraints
# Behind a built tree the port budgets count from the registers' mean clock arrival. Before it the clocks are ideal,
# and the placed stage takes the flow's wire estimate, clock wires on M5.
set ::clock_tree_built [expr {$stage eq "routed"}]
read_sdc $::env(TIMING_SDC)
switch $stage {
  routed {
    set_propagated_clock [all_clocks]
  }
  place {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}

set out [open $out_file w]
puts $out "== run"
puts $out "level $level"
puts $out "stage $stage"
puts $out "mode $mode"
puts $out "corner $corner"
puts $out "sdc $::env(TIMING_SDC)"
foreach name {TIMING_NETLIST TIMING_DB TIMING_SPEF SLICE_NETLIST SLICE_SPEF SLICE_LIB} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    puts $out "input [string tolower [string range $name 0 end]] $::env($name)"
  }
}

# Whole-design slack from the timer, which the report holds the endpoint list to
puts $out "== slack"
foreach {side path_delay} {setup max hold min} {
  set worst [sta::worst_slack -$path_delay]
  set tns [sta::total_negative_slack -$path_delay]
  puts $out [format "%s %.1f %.1f" $side $worst $tns]
}

# Cell and macro of a pin, or port
proc pin_cell {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return none
  }
  return [get_name $clock]
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# One line for each endpoint's worst path
# Launch latency follows from the path's skew: that holds uncertainty and pessimism removal, which we take out again
# from the required time. The first point is the start pin, so the start delay is its clock-to-output (or the input
# delay of a port); cell delay is then counted at output pins and wire delay at input pins.
proc write_endpoints {out side path_delay} {
  puts $out "== endpoints $side"
  set ends [find_timing_paths -path_delay $path_delay -group_path_count 10000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  foreach end $ends {
    set start_pin [get_property $end startpoint]
    set end_pin [get_property $end endpoint]
    if {[$end is_path_delay]} {
      set kind max_delay
    } elseif {[$end is_gated_clock]} {
      set kind gating
    } elseif {[$end is_output_delay]} {
      set kind output
    } elseif {[$end is_check]} {
      set kind check
    } else {
      set kind other
    }

    set capture [$end target_clk_delay]
    set pessimism [$end crpr]
    set target_arrival [$end target_clk_arrival]
    if {$path_delay eq "max"} {
      set uncertainty [expr {$target_arrival + $pessimism - [$end margin] - [$end required]}]
      set launch [expr {[$end clk_skew] + $capture - $uncertainty + $pessimism}]
      set skew [expr {$launch - $capture - $pessimism}]
    } else {
      set uncertainty [expr {[$end required] - $target_arrival - $pessimism - [$end margin]}]
      set launch [expr {[$end clk_skew] + $capture + $uncertainty + $pessimism}]
      set skew [expr {$capture - $launch + $pessimism}]
    }
    # A port's budget counts from the mean clock arrival and holds the skew to the register, so we show none, and
    # an input's start delay is counted from the capturing register's clock.
    set start_port [get_property $start_pin is_port]
    if {$kind eq "max_delay" || $start_port || [get_property $end_pin is_port]} {
      set skew 0
    }

    set points [$end points]
    set previous [[lindex $points 0] arrival]
    set start_delay [expr {$previous - ($start_port ? $capture : $launch)}]
    set cells 0.0
    set wires 0.0
    set depth 0
    array set flavors {R 0 L 0 SL 0 other 0}
    foreach point [lrange $points 1 end] {
      set arrival [$point arrival]
      set pin [$point pin]
      set step [expr {$arrival - $previous}]
      set previous $arrival
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        set cells [expr {$cells + $step}]
        incr depth
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [pin_cell $pin] -> flavor]} {
          incr flavors($flavor)
        } else {
          incr flavors(other)
        }
      } else {
        set wires [expr {$wires + $step}]
      }
    }
    if {$kind eq "max_delay"} {
      set start_delay [expr {[[lindex $points 0] arrival]}]
    }

    puts $out [join [list [ps [$end slack]] [get_full_name $start_pin] [get_full_name $end_pin] \
      [pin_cell $start_pin] [pin_cell $end_pin] [clock_name [$end startpoint_clock]] \
      [clock_name [$end endpoint_clock]] $kind $depth [ps $start_delay] [ps $cells] [ps $wires] [ps $skew] \
      $flavors(R) $flavors(L) $flavors(SL) $flavors(other)] " "]
  }
}

write_endpoints $out setup max
write_endpoints $out hold min

# Cells by the first part of their name, flavour and kind
# In the flat design a slice's cells carry its instance path, which stands apart as the level.
puts $out "== cells"
array set counts {}
foreach cell [get_cells -hierarchical *] {
  set reference [get_property $cell ref_name]
  if {$reference eq "rto_slice"} {
    continue
  }
  set name [get_full_name $cell]
  set owner [expr {$::level eq "slice" ? "slice" : "top"}]
  if {[regexp {^(u_slice_[0-9]+)/(.*)$} $name -> slice leaf]} {
    set owner slice
    set name $leaf
  }
  set prefix [lindex [split $name .] 0]
  if {$prefix eq $name} {
    set prefix -
  }
  set flavor -
  regexp {_ASAP7_75t_(R|L|SL)$} $reference -> flavor
  if {[string match fakeregfile* $reference]} {
    set kind macro
  } elseif {[string match ICG* $reference]} {
    set kind gate
  } elseif {[llength [get_pins -quiet -of_objects $cell -filter "is_clock"]] > 0} {
    set kind register
  } elseif {[string match clkbuf* $name] || [string match clkload* $name]} {
    set kind clock
  } else {
    set kind logic
  }
  incr counts($owner,$prefix,$flavor,$kind)
}
foreach key [lsort [array names counts]] {
  puts $out "[join [split $key ,] " "] $counts($key)"
}

# Worst setup and hold path in full, for the record's excerpts
puts $out "== end"
close $out
report_checks -path_delay max -fields {input_pin slew cap fanout} -digits 1 > [file rootname $out_file].paths
report_checks -path_delay min -fields {input_pin slew cap fanout} -digits 1 >> [file rootname $out_file].paths
