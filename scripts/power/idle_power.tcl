# Power of one level at TT on the idle run's activity, once per instance of the level (SAIFS holds label=file pairs)

foreach name {LIBS NETLISTS TOP SPEF SDC SAIFS OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "idle_power: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(LIBS) $::env(NETLISTS) $::env(SPEF) $::env(SDC)] {
  if {![file exists $path]} {
    puts "idle_power: no file $path"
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
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set table [open $::env(OUT) w]
puts $table "label\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach pair $::env(SAIFS) {
  lassign [split $pair =] label saif
  read_saif -scope $::env(TOP) $saif

  # Group totals from the report, at six digits
  set report_file "[file rootname $::env(OUT)]_$label.rpt"
  report_power -digits 6 > $report_file
  set handle [open $report_file]
  set report [read $handle]
  close $handle

  # Every pin on a net must have its activity from the run; the outputs of unused spares have no net
  set annotation_file "[file rootname $::env(OUT)]_${label}_annotation.txt"
  report_activity_annotation -report_unannotated > $annotation_file
  set handle [open $annotation_file]
  set missing 0
  foreach line [split [read $handle] \n] {
    set name [string trim $line]
    if {![string match */* $name] || [regexp {^(saif|unannotated|Annotated)} $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [$pin net] ne "NULL"} {
      if {$missing < 5} {
        puts "idle_power: $label: no activity for $name"
      }
      incr missing
    }
  }
  close $handle
  if {$missing > 0} {
    puts "idle_power: $label: $missing pins on a net without activity"
    exit 1
  }

  puts "== $label"
  puts $report
  foreach line [split $report \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
        -> group internal switching leakage total]} {
      puts $table [join [list $label $group $internal $switching $leakage $total] \t]
    }
  }
}
close $table
puts "idle_power: [llength $::env(SAIFS)] runs of $::env(TOP)"
