# Scan swap: every plain flop becomes its muxed-D scan twin

source [file dirname [info script]]/kit.tcl
read_checkpoint 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin [dict create {*}$cfg(scan_cell_map)]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  odb::dbBTerm_create $scan_enable scan_en
}

# The twin has the same D, CLK and QN plus SE and SI, so swapMaster refuses it: we rebuild each flop
# under its own name and move its nets across.
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF[^_]+)_(.*)$} [$master getName] -> base flavor]} {
    continue
  }
  if {![dict exists $scan_twin $base]} {
    lappend plain [$inst getName]
    continue
  }
  set twin [$db findMaster [dict get $scan_twin $base]_$flavor]
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}

# Clock gates that synthesis made from conditional loads come with the test enable tied low. In shift it must pass
# the clock to every flop, so it joins scan_en as the instantiated gates do.
set tie_cells {}
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set tie_cells [$iterm getInst] $net
      }
    }
    $test_enable disconnect
  }
  $test_enable connect $scan_enable
  incr joined
}

# Tie cells left without a load go
dict for {tie net} $tie_cells {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "scan_swap: $joined clock gates take scan_en as test enable"

if {[llength $plain] > 0} {
  error "scan_swap: [llength $plain] flops have no scan twin, for example [lindex $plain 0]"
}
puts "scan_swap: $swapped flops swapped to scan flops"

write_checkpoint 2_scan_swap
