# Clock arrivals at the slices' clock pins and at the top's registers that talk to them, at one corner

foreach name {LIBS NETLIST SPEF SDC CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "port_skew: $name is not set"
    exit 1
  }
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design rto_engine
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The slow corner is read by its late arrivals, the fast one by its early arrivals
set arrival [expr {$::env(CORNER) eq "SS" ? "arrival_max_rise" : "arrival_min_rise"}]
set slices [get_cells -filter "ref_name == rto_slice" *]
if {[llength $slices] != 8} {
  puts "port_skew: [llength $slices] slices, not 8"
  exit 1
}

puts "==== corner $::env(CORNER)"
foreach slice $slices {
  set name [get_full_name $slice]
  set pin [get_pins $name/clk]
  puts [format "slice %s %.2f %.2f" $name [get_property $pin $arrival] [get_property $pin slew_max]]

  # The worst path through each slice pin names the top register at its other end
  set inputs [get_pins -filter "direction == input" $name/*]
  set outputs [get_pins -filter "direction == output" $name/*]
  set registers {}
  foreach {kind paths end} [list \
      from [find_timing_paths -to $inputs -group_path_count 100000 -endpoint_path_count 1] startpoint \
      to [find_timing_paths -from $outputs -group_path_count 100000 -endpoint_path_count 1] endpoint] {
    foreach path $paths {
      set pin [get_property $path $end]
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      # A clock gate's enable is checked at the gate, ahead of the tree below it
      set reference [get_property $cell ref_name]
      if {$reference eq "rto_slice" || [string match ICG* $reference] \
          || [dict exists $registers $kind,[get_full_name $cell]]} {
        continue
      }
      set clock_pins [get_pins -of_objects $cell -filter "is_clock"]
      if {[llength $clock_pins] != 1} {
        continue
      }
      dict set registers $kind,[get_full_name $cell] 1
      puts [format "register %s %s %s %.2f" $kind $name [get_full_name $cell] \
        [get_property [lindex $clock_pins 0] $arrival]]
    }
  }
}
puts "==== end"
exit 0
