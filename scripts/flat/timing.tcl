# Flat timing of rto_engine over the slices' own netlists and parasitics, one mode at one corner

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Cell and macro Liberty of the corner
# The kit ships two SIMPLE_RVT_FF files under one library name, and we keep the one dated like the rest. The macros
# have a typical view only, which the SDC derates.
foreach flavor {RVT LVT SLVT} {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavor}_${corner}_nldm_2*.lib*]] {
    if {![string match *_250407.* $lib]} {
      read_liberty $lib
    }
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# Both levels' netlists, linked flat
# With no LEF read, the design links from Liberty alone. The slice stays a module of the netlist, never a Liberty
# cell, and -no_black_boxes stops the run if any cell has no timing.
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(ENGINE_NETLIST)
if {![link_design -no_black_boxes rto_engine]} {
  error "rto_engine did not link"
}

set slices [get_cells -filter "ref_name == rto_slice" *]
if {[llength $slices] != 8} {
  error "expected 8 slice copies, found [llength $slices]"
}

# Parasitics of the top and of each slice copy
# The slice's SPEF names its own nets, so each copy reads it under its instance path.
read_spef $::env(ENGINE_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}

# Mode constraints behind the built tree
# The port budgets count from the mean clock arrival, which in a flat session takes in the slices' registers too.
set ::clock_tree_built 1
set sdc_name rto_engine
if {[info exists ::env(FLAT_SDC_NAME)] && $::env(FLAT_SDC_NAME) ne ""} {
  set sdc_name $::env(FLAT_SDC_NAME)
}
read_sdc [file join $::env(CONSTRAINTS_DIR) $sdc_name.$mode.sdc]
set_propagated_clock [all_clocks]

set out [open $report w]
puts $out "Flat timing of rto_engine, mode $mode, corner $corner"
puts $out "Top: $::env(ENGINE_NETLIST) $::env(ENGINE_SPEF)"
puts $out "Slices: $::env(SLICE_NETLIST) $::env(SLICE_SPEF)"
close $out

proc section {title} {
  set out [open $::report a]
  puts $out "\n== $title"
  close $out
}

# Parasitic annotation
# A driver whose net has no other pin has no wire to extract, such as an adder's unused carry or an input buffer on
# an unused port bit. Those are listed apart, and every other unannotated driver fails the run.
section annotation
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> found]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "report_parasitic_annotation gave no count of drivers"
}
set unannotated {}
set unloaded {}
foreach name [regexp -all -inline -line {^ \S+$} $annotation] {
  set pin [get_pins [string trim $name]]
  set net [get_nets -of_objects $pin]
  if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend unannotated [get_full_name $pin]
  } else {
    lappend unloaded [get_full_name $pin]
  }
}
if {[llength $unannotated] + [llength $unloaded] != $found} {
  error "report_parasitic_annotation listed [expr {[llength $unannotated] + [llength $unloaded]}] of $found drivers"
}
set out [open $report a]
puts $out "Unannotated drivers with loads: [llength $unannotated]"
puts $out "Partially annotated drivers: $partial"
puts $out "Unannotated drivers of nets without loads: [llength $unloaded]"
foreach pin [concat $unannotated $unloaded] {
  puts $out "  $pin"
}
close $out

# Port budget reference
section reference
foreach clock {clk pclk} {
  set out [open $report a]
  puts $out "$clock: [get_full_name [lindex [at_mean_arrival $clock] end]], mean arrival [mean_clock_arrival $clock]"
  close $out
}

# Slack of the whole design
section setup
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
section hold
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report

# Worst paths
section "setup paths"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} \
  -digits 1 >> $report
section "hold paths"
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} \
  -digits 1 >> $report

# Spine hops between the top's registers and the slices, from slice to slice, and the paths inside the slices
set top_registers {}
set slice_registers {}
foreach cell [all_registers -cells] {
  if {[string match u_slice_* [get_full_name $cell]]} {
    lappend slice_registers $cell
  } else {
    lappend top_registers $cell
  }
}
set slice_inputs [get_pins -of_objects $slices -filter "direction == input"]
set slice_outputs [get_pins -of_objects $slices -filter "direction == output"]

# Worst slack of the paths that the options select, over every path group, or - where there is none
proc worst_slack_of {path_delay options} {
  with_output_to_variable ends {
    report_checks -path_delay $path_delay {*}$options -group_path_count 1 -endpoint_path_count 1 -format end -digits 1
  }
  set worst -
  foreach {match slack} [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $ends] {
    if {$worst eq "-" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set hops {}
foreach {title options} [list \
    "top into the slices" [list -from $top_registers -through $slice_inputs] \
    "slices into the top" [list -through $slice_outputs -to $top_registers] \
    "slice to slice" [list -through $slice_outputs -through $slice_inputs] \
    "ports into the slices" [list -from [all_inputs] -through $slice_inputs] \
    "slices to the ports" [list -through $slice_outputs -to [all_outputs]] \
    "inside the slices" [list -from $slice_registers -to $slice_registers]] {
  foreach {side path_delay} {setup max hold min} {
    section "$side, $title"
    report_checks -path_delay $path_delay {*}$options -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
      -fields {fanout cap slew} -digits 1 >> $report
    lappend hops [worst_slack_of $path_delay $options]
  }
}
section hops
set out [open $report a]
puts $out [format "%-5s %-6s %s" $mode $corner [join [lmap slack $hops { format %7s $slack }] " "]]
close $out

# Failing endpoints, and their count by level
foreach {side path_delay} {setup max hold min} {
  section "$side failing endpoints"
  with_output_to_variable ends {
    report_checks -path_delay $path_delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -format end \
      -digits 1
  }
  set out [open $report a]
  puts -nonewline $out $ends
  close $out
  set failing($side,slice) 0
  set failing($side,top) 0
  foreach line [split $ends \n] {
    if {[regexp {^(\S+) .*\(VIOLATED\)$} $line -> end]} {
      incr failing($side,[expr {[string match u_slice_* $end] ? "slice" : "top"}])
    }
  }
}

# Summary line, in ps
# A run that loads and reports ends with 0 where both sides meet and with 2 where either fails, so that the caller can
# tell a timing miss from a broken run.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
set line [format "%-5s %-6s %9.1f %9.1f %9s %9.1f %9.1f %9s" $mode $corner $setup $setup_tns \
  $failing(setup,top)/$failing(setup,slice) $hold $hold_tns $failing(hold,top)/$failing(hold,slice)]
section summary
set out [open $report a]
puts $out $line
close $out
puts "flat: $line"

if {[llength $unannotated] + $partial > 0} {
  error "[llength $unannotated] drivers have no parasitics and $partial have them in part"
}
if {$setup < 0 || $hold < 0} {
  exit 2
}
