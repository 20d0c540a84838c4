# Top clock: the tree builder's tree for the top's registers, and a trunk for the slices' clock pins
#
# The trunk runs from the south pin up the middle channel to the centre of the spine, and along the spine to one
# buffer for each column of slices, which drives the clock pins of the two slices that face each other there. Its
# delay to the slice pins plus the slices' own insertion delay meets the register tree's latency. The tree builder
# builds the register tree without the slices, so that it balances the gated branches of the merge queues and the
# register file, which it does not do across separate trees.

set clock_port [$block findBTerm $cfg(clock_trunk_port)]
set clock_net [$clock_port getNet]
set trunk_master [[ord::get_db] findMaster $cfg(clock_trunk_buffer)]
set trunk_width [$trunk_master getWidth]
set trunk_height [$trunk_master getHeight]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# One trunk buffer at (x, y) um, fed from a net; returns its output net
proc trunk_buffer {name x y input_net} {
  global block trunk_master trunk_width trunk_height

  set inst [odb::dbInst_create $block $trunk_master clk_trunk_$name]
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block clknet_trunk_$name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {[um $x] - $trunk_width / 2}] [expr {[um $y] - $trunk_height / 2}]
  $inst setPlacementStatus PLACED
  return $net
}

# Slice clock pins by column, off the port while the register tree is built
set columns {}
set pin_ys {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    dict lappend columns [expr {round($x / double($dbu))}] $iterm
    lappend pin_ys $y
    $iterm disconnect
  }
}
set column_xs [lsort -integer [dict keys $columns]]
if {[llength $column_xs] != $cfg(slices_per_row)} {
  error "clock trunk: slice clock pins stand in [llength $column_xs] columns, not $cfg(slices_per_row)"
}
set spine_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2.0 / $dbu}]

clock_tree_synthesis -buf_list $cfg(clock_buffers) -root_buf $cfg(clock_root_buffer) \
  -max_skew $cfg(clock_max_skew) -max_slew $cfg(clock_max_slew)

# Trunk: root and delay stages beside the pin, a repeater halfway up the middle channel, the centre of the spine,
# one buffer for each half and one for each column
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set net [trunk_buffer root $pin_x [expr {$core_y0 + 1.0}] $clock_net]
for {set stage 0} {$stage < $cfg(clock_trunk_delay_stages)} {incr stage} {
  set net [trunk_buffer delay_$stage $pin_x [expr {$core_y0 + 1.0}] $net]
}
set net [trunk_buffer channel $pin_x [expr {($core_y0 + $spine_y) / 2.0}] $net]

set half [expr {[llength $column_xs] / 2}]
set mean {{values} {expr {[tcl::mathop::+ {*}$values] / double([llength $values])}}}
set centre_net [trunk_buffer centre [apply $mean $column_xs] $spine_y $net]
set half_net(west) [trunk_buffer west [apply $mean [lrange $column_xs 0 [expr {$half - 1}]]] $spine_y $centre_net]
set half_net(east) [trunk_buffer east [apply $mean [lrange $column_xs $half end]] $spine_y $centre_net]

set index 0
foreach x $column_xs {
  set side [expr {$index < $half ? "west" : "east"}]
  set net [trunk_buffer column_$index $x $spine_y $half_net($side)]
  foreach iterm [dict get $columns $x] {
    $iterm connect $net
  }
  incr index
}
puts "clock trunk: [llength $column_xs] columns, [expr {5 + $cfg(clock_trunk_delay_stages) + [llength $column_xs]}] buffers"
