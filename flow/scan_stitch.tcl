# Scan stitch by location, after the first global placement
#
# Each chain port pair whose scan_in drives nothing and whose scan_out is tied off gets a chain. The flops of a
# clock are cut into as many vertical strips of equal count as that clock has chains. A chain walks the west
# half of its strip in bands away from the pin edge and comes back up the east half, so that both of its ends
# lie near the pins. SDFH has only QN, so every stage inverts the shifted data.

source [file dirname [info script]]/scan_trace.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc location {inst} {
  lassign [$inst getLocation] x y
  list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

proc serpentine {flops band from_north} {
  set keyed {}
  foreach flop $flops {
    lassign [location $flop] x y
    set level [expr {int(floor($y / $band))}]
    if {$from_north} {
      set level [expr {-$level}]
    }
    lappend keyed [list $level $x $flop]
  }
  set ordered {}
  set current ""
  set row {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lassign $item level x flop
    if {$level ne $current && $row ne ""} {
      lappend ordered $row
      set row {}
    }
    set current $level
    lappend row $flop
  }
  lappend ordered $row
  set chain {}
  set reverse 0
  foreach row $ordered {
    if {$reverse} {
      set row [lreverse $row]
    }
    lappend chain {*}$row
    set reverse [expr {!$reverse}]
  }
  return $chain
}

proc stitch {chain in_port out_port} {
  set block $::block
  set scan_in [[$block findBTerm $in_port] getNet]
  if {$scan_in eq "NULL"} {
    set scan_in [odb::dbNet_create $block $in_port]
    [$block findBTerm $in_port] connect $scan_in
  }
  set previous $scan_in
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_out"]
      [$flop findITerm QN] connect $previous
    }
  }

  # The port's tie-off goes; a port buffer stays and takes the last flop
  set out_bterm [$block findBTerm $out_port]
  set out_net [$out_bterm getNet]
  set driver [driver_of $out_net]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set tie_net [[[$driver getInst] findITerm A] getNet]
    [[$driver getInst] findITerm A] connect $previous
  } else {
    set tie_net $out_net
    $out_bterm disconnect
    $out_bterm connect $previous
    if {$driver ne "NULL"} {
      $driver disconnect
    }
  }
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [driver_of $tie_net]
    odb::dbNet_destroy $tie_net
    if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$tie getInst]
    }
  }
}

# Chain ports that the netlist leaves open
set open_chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend open_chains $index
  }
}
set open_chains [lsort -integer $open_chains]

# Flops by clock
set flops_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan_stitch: no clock port found behind [$inst getName]"
  }
  dict lappend flops_of $root $inst
}

set next 0
set longest 0
foreach {clock count} $cfg(scan_clock_chains) {
  if {![dict exists $flops_of $clock]} {
    error "scan_stitch: no flops on clock $clock"
  }
  if {$count eq "all"} {
    set count [expr {[llength $open_chains] - $next}]
  }
  set keyed {}
  foreach flop [dict get $flops_of $clock] {
    lappend keyed [list [lindex [location $flop] 0] $flop]
  }
  set flops {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend flops [lindex $item 1]
  }
  set total [llength $flops]
  for {set chain_index 0} {$chain_index < $count} {incr chain_index} {
    set first [expr {$total * $chain_index / $count}]
    set last [expr {$total * ($chain_index + 1) / $count - 1}]
    set middle [expr {($first + $last) / 2}]
    set chain [concat [serpentine [lrange $flops $first $middle] $cfg(scan_band) $cfg(scan_pins_north)] \
      [serpentine [lrange $flops [expr {$middle + 1}] $last] $cfg(scan_band) [expr {!$cfg(scan_pins_north)}]]]

    # A chain must not end on a first synchronizer stage: such a flop moves to the front
    set front {}
    set rest {}
    foreach flop $chain {
      if {[samples_other_domain $flop $clock]} {
        lappend front $flop
      } else {
        lappend rest $flop
      }
    }
    set chain [concat $front $rest]

    set port [lindex $open_chains $next]
    if {$port eq ""} {
      error "scan_stitch: more chains than open scan ports"
    }
    stitch $chain "scan_in\[$port\]" "scan_out\[$port\]"
    puts "scan_stitch: chain $port, clock $clock, [llength $chain] flops, [llength $front] first synchronizer stages in front"
    set longest [expr {max($longest, [llength $chain])}]
    incr next
  }
  dict unset flops_of $clock
}
if {[dict size $flops_of] > 0} {
  error "scan_stitch: flops on clocks without chains: [dict keys $flops_of]"
}
if {$next != [llength $open_chains]} {
  error "scan_stitch: [expr {[llength $open_chains] - $next}] scan ports left open"
}
puts "scan_stitch: $next chains, longest $longest flops"
