# Setup paths into and out of the SRAM macros, at one corner of one mode

foreach name {LIBS NETLISTS TOP SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "sram_slack: $name is not set"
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

# Parasitics and a built tree come together: a placed netlist is timed with ideal clocks and no parasitics
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne ""} {
  read_spef $spef
}
read_sdc $::env(SDC)
if {$spef ne ""} {
  set_propagated_clock [all_clocks]
}

set macros [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"]
if {[llength $macros] == 0} {
  puts "sram_slack: no fakeregfile macros in $::env(TOP)"
  exit 1
}
set macro_inputs {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
  if {![string match *clk [get_property $pin lib_pin_name]]} {
    lappend macro_inputs $pin
  }
}
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]

puts "==== units"
report_units
if {$spef eq ""} {
  puts "==== setting [llength $macros] macros, ideal clocks, no parasitics"
} else {
  puts "==== setting [llength $macros] macros, propagated clocks, [file tail $spef]"
}

puts "==== sram_inputs"
report_checks -path_delay max -to $macro_inputs -group_path_count 5 -endpoint_path_count 1 -fields {slew cap}
puts "==== sram_outputs"
report_checks -path_delay max -through $macro_outputs -group_path_count 5 -endpoint_path_count 1 -fields {slew cap}
puts "==== end"
exit 0
