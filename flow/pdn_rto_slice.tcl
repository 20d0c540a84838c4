# Slice grid: M1 and M2 rails, M5 straps, supply pins where the top's M8 straps cross

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $cfg(m5_width) -spacing $cfg(m5_spacing) \
  -pitch $cfg(m5_pitch) -offset [expr {$cfg(m5_pitch) / 2.0}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Supply pin sites, where the top's M8 straps cross the M5 straps
set die [$block getDieArea]
set die_height [expr {[$die dy] / double($dbu)}]
set m8_pitch [m8_pitch $die_height]
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site_height [expr {$cfg(m8_width) + 0.4}]

set m5 [$tech findLayer M5]
set pins 0
foreach net_name {VDD VSS} phase {0.0 0.5} {
  set net [$block findNet $net_name]
  $net setSpecial
  # pdngen leaves a supply port without pins; we give it ours
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set sites {}
  for {set k -20} {$k <= 20} {incr k} {
    set y [expr {$die_height / 2.0 + ($k + $phase) * $m8_pitch}]
    if {$y - $site_height / 2.0 >= $core_y0 && $y + $site_height / 2.0 <= $core_y1} {
      lappend sites $y
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $m5 || [$box getDY] < [$box getDX]} {
        continue
      }
      foreach y $sites {
        set y0 [expr {round(($y - $site_height / 2.0) * $dbu)}]
        set y1 [expr {round(($y + $site_height / 2.0) * $dbu)}]
        # Straps stop short of the macros' halos, so a site there has no metal under it.
        if {$y0 < [$box yMin] || $y1 > [$box yMax]} {
          continue
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m5 [$box xMin] $y0 [$box xMax] $y1
        $bpin setPlacementStatus FIRM
        incr pins
      }
    }
  }
}
puts [format "pdn: %d supply pins, top M8 pitch %.4f um" $pins $m8_pitch]
