# Release 1.4's top: the first repeater of a scan input feedthrough moved beside its pin, and one clock leaf buffer
# upsized, on the final layout with the hold of the slices in test mode
#
# scan_in[26] enters at the south edge and reaches u_slice_2's north pin scan_in[2] through two repeaters. The first
# stood 68 um from the pin, in the channel west of the slice, so that the input port drove 9.5 fF of wire and the path
# missed setup at sign-off by 3.7 ps. Here that repeater moves into the rows between the die's south edge and the
# slice, beside the pin, and drives the wire over the slice from there. Every other cell keeps its place: the fill is
# taken out, the repeater alone is legalized, and the fill goes back. Every net but the two of the repeater is turned
# into a special net with its wires held, so that the router routes only those two. The routed nets and the new
# placement are spliced into the start DEF afterwards (flow/r14_feed_splice.py); this session's database is scratch.
#
# The merge's u_merge.queue_count[0][2], a port register that talks to u_slice_0, hangs 36 um from its leaf buffer
# clkbuf_leaf_88_clk and clocked 254.5 ps at FF, 31.3 ps after the slice registers, against the port skew bound of
# 30 ps. The leaf buffer becomes a BUFx12f in its own place (the fill beside it gives way), and its net is routed
# again with the feedthrough's: the register then clocks at 250.2 ps.

source [file dirname [info script]]/kit.tcl

set start_def $::env(START_DEF)
set bottom_layer $::env(ECO_BOTTOM_LAYER)
set top_layer $::env(ECO_TOP_LAYER)
set threads $::env(ECO_THREADS)

read_kit_lefs
read_def $start_def
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The feedthrough and the target: centred on the pin in x, 3 um above the die's edge
set feed_port scan_in[26]
set feed_buffer feed_start18017
set feed_slice u_slice_2
set target_height 3.0
set leaf_buffer clkbuf_leaf_88_clk
set leaf_master BUFx12f_ASAP7_75t_SL

set bterm [$block findBTerm $feed_port]
set inst [$block findInst $feed_buffer]
set slice [$block findInst $feed_slice]
if {$bterm eq "NULL" || $inst eq "NULL" || $slice eq "NULL"} {
  error "feed_eco: no $feed_port, $feed_buffer or $feed_slice"
}
set port_net [$bterm getNet]
if {[[$inst findITerm A] getNet] ne $port_net} {
  error "feed_eco: $feed_buffer/A is not on $feed_port's net"
}
set out_net [[$inst findITerm Y] getNet]
set leaf [$block findInst $leaf_buffer]
if {$leaf eq "NULL"} {
  error "feed_eco: no $leaf_buffer"
}
set touched [list [$port_net getName] [$out_net getName] [[[$leaf findITerm Y] getNet] getName]]
set pin_box [$bterm getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
lassign [$inst getLocation] old_x old_y

# The legalizer of the routed layout keeps a cell off the held wiring's pin access and took the repeater back to its
# old site, so the repeater goes straight onto the site of the row nearest the target, in the row's orientation, and
# the router must then reach its pins with no violation.
proc overlaps {block inst} {
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    if {$other ne $inst} {
      set other_box [$other getBBox]
      if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] && [$other_box yMin] < [$box yMax]
          && [$other_box yMax] > [$box yMin]} {
        return [$other getName]
      }
    }
  }
  return ""
}

set width [[$inst getMaster] getWidth]
remove_fillers
set old_master [[$leaf getMaster] getName]
$leaf swapMaster [[ord::get_db] findMaster $leaf_master]
set hit [overlaps $block $leaf]
if {$hit ne ""} {
  error "feed_eco: $leaf_buffer as $leaf_master overlaps $hit"
}
puts "feed_eco: $leaf_buffer from $old_master to $leaf_master"
set target_y [expr {round($target_height * $dbu)}]
set best ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set distance [expr {abs([$box yMin] - $target_y)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $row]
  }
}
set row [lindex $best 1]
set site_width [[$row getSite] getWidth]
set row_box [$row getBBox]
set new_x [expr {[$row_box xMin] + round(double($pin_x - $width / 2 - [$row_box xMin]) / $site_width) * $site_width}]
set new_y [$row_box yMin]
$inst setOrient [$row getOrient]
$inst setLocation $new_x $new_y
$inst setPlacementStatus PLACED
set hit [overlaps $block $inst]
if {$hit ne ""} {
  error "feed_eco: $feed_buffer at ($new_x, $new_y) overlaps $hit"
}
if {$new_y + [[$inst getMaster] getHeight] > [[$slice getBBox] yMin]} {
  error "feed_eco: $feed_buffer was placed at y [expr {double($new_y) / $dbu}], over $feed_slice"
}
filler_placement $cfg(fill_cells)
puts [format "feed_eco: %s moved from (%.3f, %.3f) to (%.3f, %.3f), %.1f um from %s" $feed_buffer \
  [expr {double($old_x) / $dbu}] [expr {double($old_y) / $dbu}] [expr {double($new_x) / $dbu}] \
  [expr {double($new_y) / $dbu}] [expr {(abs($new_x + $width / 2 - $pin_x) + $new_y) / double($dbu)}] $feed_port]

# Held wiring, as in the hold of the slices in test mode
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
  if {[$net getName] in $touched} {
    odb::dbWire_destroy [$net getWire]
    continue
  }
  incr shapes [hold_wires $net]
  incr held
}
puts "feed_eco: $held nets held as $shapes special shapes; routing [join $touched {, }]"

set_thread_count $threads
set_routing_layers -signal $bottom_layer-$top_layer
global_route -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1 \
  -output_drc $build_dir/8_eco_feed_drc.rpt
set violations [detailed_route_num_drvs]
puts "feed_eco: routing on $bottom_layer to $top_layer ends with $violations violations"
write_def $build_dir/8_eco_feed_scratch.def
foreach name $touched {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "feed_eco: $name has no route"
  }
}

set handle [open $build_dir/feed_eco_nets.txt w]
puts $handle [join $touched \n]
close $handle
if {$violations > 0} {
  error "feed_eco: $violations routing violations"
}
