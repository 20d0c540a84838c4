# Slew at every pin of the clock network, against a clock-path transition limit, at one corner of one mode

foreach name {LIBS NETLISTS TOP SDC LIMIT_PS RUN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_slew: $name is not set"
    exit 1
  }
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Clock network pins
set worst 0.0
set worst_pin ""
set over 0
set count 0
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_clock]} {
    continue
  }
  incr count
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $::env(LIMIT_PS)} {
    incr over
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
if {$count == 0} {
  puts "clock_slew: $::env(RUN): no clock network pins"
  exit 1
}
puts [format "clock_slew: %s: %d pins, worst %.1f ps at %s, %d over %s ps" $::env(RUN) $count $worst $worst_pin \
  $over $::env(LIMIT_PS)]
exit [expr {$over > 0}]
