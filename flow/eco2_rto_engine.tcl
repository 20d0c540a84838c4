# Release 1.2 on the final top database of release 1.1, in metal alone
#
# The refusal of PATH_TIMEOUT while READY is low is built from the cells of one spare group. Every net that the
# change does not touch is turned into a special net, with its wires as special wires, so that the router sees them
# as fixed shapes and routes only the cut and new nets, on the layers given. The routed nets are spliced into the
# release 1.1 DEF afterwards (flow/eco2_splice.py); this session's database is scratch.

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/spares.tcl

set start_def $::env(START_DEF)
set bottom_layer $::env(ECO_BOTTOM_LAYER)
set top_layer $::env(ECO_TOP_LAYER)
set threads $::env(ECO_THREADS)

read_kit_lefs
read_def $start_def
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells_before [llength [$block getInsts]]

# The patch
# Entries: group, spare kind, output name, and the nets of its inputs, where eco: names an output of this patch. The
# new term enters the error decode at the enable input (C) of the OA211 whose output is low for an error: that input
# carried the core's reset alone, which arrives long before the address decode. The flow's earlier cut
# (eco2_prune.py) left the pin free. The existing nets are taps whose wiring lies in M1 to M4 alone:
#   net15172 a[4] and net15168 a[2]  copies of the held address at the register file, ahead of its hold buffers
#   _03743_ a[6]                     beside the address flop
#   net777 !ports_open               a copy of the flop's QN, west of the spine
#   _02501_                          the held request's read flag (QN of request_write)
#   net4344                          the inverse of the reset that the C input carried
# a[6] and !ports_open meet in group 20, whose buffer drives their product east to group 25.
set patch {
  20 NAND2_0 address6_open_n {A _03743_ B net777}
  20 BUF_0   address6_open_n_far {A eco:address6_open_n}
  25 NAND2_0 pair_n        {A net15172 B net15168}
  25 NOR2_0  address_open  {A eco:pair_n B eco:address6_open_n_far}
  25 AOI21_0 enable        {A1 eco:address_open A2 _02501_ B net4344}
}
set patch_load {_18189_ C enable}

proc patch_net {block name} {
  if {[string match eco:* $name]} {
    set name eco2_net_[string range $name 4 end]
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco2: no net $name"
  }
  return $net
}

# Groups
# Group 25 is the nearest to the taps of the groups whose cells all stay within reach of another complete group
# once it is used, and group 20 lies on the way from the address flops. The stage stops if cover is lost.
set groups {}
foreach {group kind name inputs} $patch {
  if {$group ni $groups} {
    lappend groups $group
  }
}
set points [spare_served_points $block]
set all_groups [spare_groups $block]
foreach group $groups {
  foreach inst [dict get $all_groups $group] {
    $inst rename x[$inst getName]
  }
}
lassign [spare_coverage $block $points] complete worst worst_inst uncovered
foreach group $groups {
  foreach inst [dict get $all_groups $group] {
    $inst rename [string range [$inst getName] 1 end]
  }
}
if {[llength $uncovered] > 0} {
  error "eco2: without groups $groups, [llength $uncovered] cells have no complete group within reach"
}
puts "eco2: spare groups $groups taken; the others still reach every cell within [format %.1f $worst] um"

# Connections
# New nets first, so that a cell may read an output that comes later in the list
set touched [dict create]
foreach group $groups {
  dict set touched spare_${group}_tielo 1
}
foreach {group kind name inputs} $patch {
  set net [odb::dbNet_create $block eco2_net_$name]
  $net setSigType SIGNAL
  dict set touched [$net getName] 1
}
set used {}
foreach {group kind name inputs} $patch {
  set inst [$block findInst spare_${group}_$kind]
  set tie_net [$block findNet spare_${group}_tielo]
  if {$inst eq "NULL"} {
    error "eco2: no spare_${group}_$kind"
  }
  foreach {pin source} $inputs {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $tie_net} {
      error "eco2: [$inst getName]/$pin is not on the group's tie net"
    }
    $iterm disconnect
    set net [patch_net $block $source]
    $iterm connect $net
    dict set touched [$net getName] 1
  }
  [$inst findITerm Y] connect [patch_net $block eco:$name]
  lappend used [$inst getName]
}

lassign $patch_load load_inst load_pin load_net
set iterm [[$block findInst $load_inst] findITerm $load_pin]
if {[$iterm getNet] ne "NULL"} {
  error "eco2: $load_inst/$load_pin is still connected"
}
$iterm connect [patch_net $block eco:$load_net]
puts "eco2: spares used: [join $used {, }]"
puts "eco2: [dict size $touched] nets to route: [join [lsort [dict keys $touched]] {, }]"

# Held wiring
# Wire shapes of every other net become special wires of that net, which the router leaves in place.
proc hold_wires {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $iterator begin $wire
  set count 0
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr count
  }
  odb::delete_dbShape $shape
  odb::delete_dbWireShapeItr $iterator
  odb::dbWire_destroy $wire
  $net setSpecial
  return $count
}

set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[dict exists $touched [$net getName]]} {
    odb::dbWire_destroy [$net getWire]
    continue
  }
  incr shapes [hold_wires $net]
  incr held
}
puts "eco2: $held nets held as $shapes special shapes"

# Routing of the touched nets alone, in two rounds
# The first routes every net but the run east from group 20 on the layers given. That run is 124 um long, through the
# spine, whose M4 is mostly taken: on M2 its far end reached 330.6 ps against the 320 ps limit, so it gets a round of
# its own up to M6, once the other nets are held. Its pins are left open in the first round.
set far_nets [list eco2_net_address6_open_n_far]
set far_pins {}
foreach name $far_nets {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    lappend far_pins $iterm $net
    $iterm disconnect
  }
}

proc route_round {round bottom top} {
  global build_dir
  set_routing_layers -signal $bottom-$top
  global_route -verbose
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1 \
    -output_drc $build_dir/8_eco_scratch${round}_drc.rpt
  set violations [detailed_route_num_drvs]
  puts "eco2: round $round on $bottom to $top ends with $violations violations"
  write_def $build_dir/8_eco_scratch$round.def
  return $violations
}

set_thread_count $threads
set violations [route_round 1 $bottom_layer $top_layer]
foreach name [dict keys $touched] {
  if {$name ni $far_nets && [[$block findNet $name] getWire] eq "NULL"} {
    error "eco2: $name has no route"
  }
}

foreach name [dict keys $touched] {
  if {$name ni $far_nets} {
    hold_wires [$block findNet $name]
  }
}
foreach {iterm net} $far_pins {
  $iterm connect $net
}
incr violations [route_round 2 $bottom_layer $::env(ECO_FAR_TOP_LAYER)]
foreach name $far_nets {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "eco2: $name has no route"
  }
}
if {[llength [$block getInsts]] != $cells_before} {
  error "eco2: the cell count changed"
}

# Lists for the splice, the spare check and the record
set handle [open $build_dir/eco2_nets1.txt w]
puts $handle [join [lsort [lmap name [dict keys $touched] {expr {$name in $far_nets ? [continue] : $name}}]] \n]
close $handle
set handle [open $build_dir/eco2_nets2.txt w]
puts $handle [join $far_nets \n]
close $handle
set handle [open $build_dir/spares_used.txt w]
puts $handle "# Spare cells taken into use by release 1.2, written by the ECO stage"
puts $handle [join [lsort $used] \n]
close $handle
if {$violations > 0} {
  error "eco2: $violations routing violations"
}
