# Clock tree, then timing repair against the port budgets that follow it

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/scan_trace.tcl
read_checkpoint 4_place {SS FF}
setup_scenes 0

set_routing_layers -signal $cfg(min_layer)-$cfg(max_layer) -clock $cfg(min_layer)-$cfg(max_layer)
set_dont_use $cfg(dont_use)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Macro clock pins off the tree
# Left on, the SRAMs get a branch of their own that arrives well before the registers around them. We take their
# clock pins off and hang each macro on the register leaf nearest to its pins once the tree stands.
set detached {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name $cfg(detached_clock_pins) {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict lappend detached $inst $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [dict size $detached] macros off the tree"

clock_tree_synthesis -buf_list $cfg(clock_buffers) -root_buf $cfg(clock_root_buffer) \
  -max_skew $cfg(clock_max_skew) -max_slew $cfg(clock_max_slew)

# Leaves of the register tree: buffers and inverters that drive flop clock pins with no clock gate above them
proc ungated {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  if {$driver eq "NULL"} {
    continue
  }
  set leaf [$driver getInst]
  if {![dict exists $leaves $leaf] && [regexp {^(BUF|INV|CKINV)} [[$leaf getMaster] getName]] \
      && [ungated [$leaf findITerm A]]} {
    dict set leaves $leaf [$driver getNet]
  }
}

# Each macro gets a leaf buffer of its own, fed from the net of the nearest register leaf. Its two clock pins load as
# much as a full leaf, so hanging them on an existing leaf made that leaf's registers and the macro 60 ps late, and a
# copy of the leaf's small buffer left the macro 25 ps behind its registers. The largest tree buffer drives them.
set macro_buffer [[ord::get_db] findMaster [lindex $cfg(clock_buffers) end]]
set index 0
dict for {inst iterms} $detached {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach leaf [dict keys $leaves] {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on a buffer beside %s, %.1f um away" [$inst getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
  incr index
}
global_connect
detailed_placement

# Port budgets follow the tree from here on
setup_scenes
estimate_parasitics -placement
report_stage 5_cts_tree

tighten_outputs
repair_timing -setup -skip_pin_swap -setup_margin $cfg(setup_margin)
repair_timing -hold -hold_margin $cfg(hold_margin)
detailed_placement
check_placement
setup_scenes

estimate_parasitics -placement
report_stage 5_cts
write_checkpoint 5_cts
