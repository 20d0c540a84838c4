# Release 1.4's hold of the slices in test mode after bist_mode falls, on the final top database of run 34, in metal
#
# The slices stay in test mode until the memory test controller sees them drained (eco/1.4/60-bist-drain-rtl.patch).
# The new next state of slice_bist_mode and the new term of init_busy are built from the cells of one spare group
# and from nets already on the layout. Every net that the change does not touch is turned into a special net, with
# its wires as special wires, so that the router sees them as fixed shapes and routes only the touched and new nets.
# The routed nets are spliced into the start DEF afterwards (flow/eco2_splice.py); this session's database is
# scratch.

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/spares.tcl

set start_def $::env(START_DEF)
set bottom_layer $::env(ECO_BOTTOM_LAYER)
set top_layer $::env(ECO_TOP_LAYER)
set threads $::env(ECO_THREADS)

read_kit_lefs
read_def $start_def
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# The patch
# Entries: group, spare kind, output name, and the nets of its inputs, where eco: names an output of this patch.
# slice_bist_mode takes stay = sync | recent[0] | recent[1] | recent[2] | (slice_bist_mode & !drained) under the core
# reset, as the NOR2 of !stay and the reset's inverse, in the old next state's form:
#   net11822  !bist_mode_sync, a repeater's copy that passes the group on its way north to the port state
#   _02452_, _02453_, _02454_  !bist_mode_recent[0], [1] and [2] (the flops' QN), 22 um south of the group
#   _10626_   !(&drained_q), the memory test controller's OR of its drained flags' QN
#   _02619_   !slice_bist_mode (the flop's QN)
#   net4034   the inverse of the core reset, which the old next state's NOR2 also read
# The old next state net4333 also feeds bist_mode_recent[0] and the controller's mode terms, which keep it; the flop's
# D pin was cut from it ahead of this stage (eco2_prune.py). init_busy's AO21 reads !bist_mode_sync at A1 in place of
# !slice_bist_mode, so that INIT_BUSY also covers the hold.
set patch {
  44 NAND2_0 sync_recent0  {A net11822 B _02452_}
  44 NAND2_1 recent12      {A _02453_ B _02454_}
  44 NOR2_0  quiet         {A eco:sync_recent0 B eco:recent12}
  44 INV_0   drained       {A _10626_}
  44 OAI21_0 stay          {A1 _02619_ A2 eco:drained B eco:quiet}
  44 INV_1   stay_n        {A eco:stay}
  44 NOR2_1  mode_next     {A eco:stay_n B net4034}
}
# Loads: instance, pin, and its new net. A pin still on a net is taken off it, and that net must be one that the
# patch touches, so that it is routed again.
set patch_loads {
  slice_bist_mode$_DFF_P_ D  eco:mode_next
  _18644_                 A1 net11822
}

proc patch_net {block name} {
  if {[string match eco:* $name]} {
    set name drain_eco_[string range $name 4 end]
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "drain_eco: no net $name"
  }
  return $net
}

# Group
# Group 44 is the nearest complete group to the port state's registers. The stage stops if cover is lost.
foreach {kind master count} $::spare_mix {
  if {$kind eq "DFF"} {
    lassign {SDFF SDFHx1_ASAP7_75t_R} kind master
  }
  lappend mix $kind $master $count
}
set ::spare_mix $mix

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
  error "drain_eco: without groups $groups, [llength $uncovered] cells have no complete group within reach"
}
puts "drain_eco: spare groups $groups taken; the others still reach every cell within [format %.1f $worst] um"

# Connections
# New nets first, so that a cell may read an output that comes later in the list
set touched [dict create]
foreach group $groups {
  dict set touched spare_${group}_tielo 1
}
foreach {group kind name inputs} $patch {
  set net [odb::dbNet_create $block drain_eco_$name]
  $net setSigType SIGNAL
  dict set touched [$net getName] 1
}
set used {}
foreach {group kind name inputs} $patch {
  set inst [$block findInst spare_${group}_$kind]
  set tie_net [$block findNet spare_${group}_tielo]
  if {$inst eq "NULL"} {
    error "drain_eco: no spare_${group}_$kind"
  }
  foreach {pin source} $inputs {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $tie_net} {
      error "drain_eco: [$inst getName]/$pin is not on the group's tie net"
    }
    $iterm disconnect
    set net [patch_net $block $source]
    $iterm connect $net
    dict set touched [$net getName] 1
  }
  set output [$inst findITerm Y]
  if {[$output getNet] ne "NULL"} {
    error "drain_eco: [$inst getName]/Y is already connected"
  }
  $output connect [patch_net $block eco:$name]
  lappend used [$inst getName]
}

foreach {load_inst load_pin load_net} $patch_loads {
  set inst [$block findInst $load_inst]
  if {$inst eq "NULL"} {
    error "drain_eco: no instance $load_inst"
  }
  set iterm [$inst findITerm $load_pin]
  set old [$iterm getNet]
  set net [patch_net $block $load_net]
  if {$old ne "NULL"} {
    if {![dict exists $touched [$old getName]]} {
      error "drain_eco: $load_inst/$load_pin is on [$old getName], which the patch does not route again"
    }
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}
puts "drain_eco: spares used: [join $used {, }]"
puts "drain_eco: [dict size $touched] nets to route: [join [lsort [dict keys $touched]] {, }]"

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
puts "drain_eco: $held nets held as $shapes special shapes"

# Routing of the touched nets alone
set_thread_count $threads
set_routing_layers -signal $bottom_layer-$top_layer
global_route -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1 \
  -output_drc $build_dir/8_eco_scratch1_drc.rpt
set violations [detailed_route_num_drvs]
puts "drain_eco: routing on $bottom_layer to $top_layer ends with $violations violations"
write_def $build_dir/8_eco_scratch1.def
foreach name [dict keys $touched] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "drain_eco: $name has no route"
  }
}
if {[llength [$block getInsts]] != $cells_before} {
  error "drain_eco: the cell count changed"
}

# Lists for the splice, the spare check and the record
set handle [open $build_dir/drain_eco_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
set handle [open $build_dir/spares_used.txt w]
puts $handle "# Spare cells taken into use by release 1.4's hold of the slices in test mode, written by the ECO stage"
puts $handle [join [lsort $used] \n]
close $handle
if {$violations > 0} {
  error "drain_eco: $violations routing violations"
}
