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

if {[llength $plain] > 0} {
  error "scan_swap: [llength $plain] flops have no scan twin, for example [lindex $plain 0]"
}
puts "scan_swap: $swapped flops swapped to scan flops"

write_checkpoint 2_scan_swap
