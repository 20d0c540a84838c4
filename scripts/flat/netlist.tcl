# Netlist of a layout stage that has no Verilog of its own

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# The slice's Liberty gives its instances bus ports, as in the slice's own netlist
foreach flavor {RVT LVT SLVT} {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavor}_SS_nldm_2*.lib*]] {
    if {![string match *_250407.* $lib]} {
      read_liberty $lib
    }
  }
}
foreach lib [concat $::env(MACRO_LIBS) $::env(SLICE_LIB)] {
  read_liberty $lib
}
read_db $::env(STAGE_DB)

# Taps and fill have no function
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(STAGE_NETLIST)
