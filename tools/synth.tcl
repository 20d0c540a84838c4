# Synthesis of one level at the slow corner: gatesyn tools/synth.tcl LEVEL OUT SLICE_LIB MACRO_LIBS SOURCES..

lassign $argv level out slice_lib macro_libs
set sources [lrange $argv 4 end]
set kit $::env(FLOW_HOME)/platforms/asap7
file mkdir $out
set_thread_count 8

# Libraries
# The first file sets the units (ps, fF), so the standard cells come first and the macros last.
foreach vt {RVT LVT SLVT} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
# The engine keeps rto_slice as a black box, timed by the slice's view once the layout has written one.
if {$level eq "rto_engine" && $slice_lib ne "none"} {
    read_liberty $slice_lib
}
foreach lib $macro_libs {
    read_liberty $lib
}

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef [list $kit/lef/fakeregfile_128x64.lef $kit/lef/fakeregfile_64x64.lef]

# Cells
# Plain rising-edge flops only (DFFHQNx*): the layout swaps each one for SDFH once the floorplan stands. Scan flops,
# clock gates and the fractional drives stay out of mapping; the instantiated clock gates are kept as written.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx* DFFLQ* DFFASRHQN* DHL* DLL*}

# Clock gates from conditional loads (release 1.3 on). The gates come out with their test enable tied low, and the
# scan swap joins it to scan_en.
set clock_gating [expr {[info exists ::env(CLOCK_GATING)] && $::env(CLOCK_GATING)}]
if {$clock_gating} {
    unset_dont_use ICGx1_ASAP7_75t_R
    set gating [list -cells ICGx1_ASAP7_75t_R -min_bits $::env(CLOCK_GATE_MIN_BITS)]
    if {[info exists ::env(CLOCK_GATE_MAX_BITS)]} {
        lappend gating -max_bits $::env(CLOCK_GATE_MAX_BITS)
    }
    if {[info exists ::env(CLOCK_GATE_NOT_NESTED)] && $::env(CLOCK_GATE_NOT_NESTED)} {
        lappend gating -not_behind_gates
    }
    if {[info exists ::env(CLOCK_GATE_EXCEPT)] && $::env(CLOCK_GATE_EXCEPT) ne ""} {
        lappend gating -except $::env(CLOCK_GATE_EXCEPT)
    }
    set_clock_gating {*}$gating
}

# Layout margin
# We aim 5% past the constraints' own derate, which leaves the layout room for its wires and repair. A level can add
# figures of its own (SYNTH_FIGURES), such as the top's clock tree of release 1.4.
set_layout_estimate -figures [concat {derate 0.05} [expr {[info exists ::env(SYNTH_FIGURES)] ? $::env(SYNTH_FIGURES) : ""}]]

# Registers
# Registers keep their names and polarity and none is merged, so the netlist pairs one to one with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules that stay a stage of their own (SYNTH_KEEP_MODULES)
if {[info exists ::env(SYNTH_KEEP_MODULES)] && $::env(SYNTH_KEEP_MODULES) ne ""} {
    set_keep_hierarchy $::env(SYNTH_KEEP_MODULES)
}

# Design
if {$level eq "rto_engine"} {
    set_reset_inputs {rst_n presetn}
    read_rtl -top rto_engine -blackbox rto_slice $sources
} else {
    set_reset_inputs rst_n
    read_rtl -top rto_slice $sources
}
# Releases 1.3 and 1.4 read constraints of their own (SYNTH_SDC)
set constraints constraints/$level.func.sdc
if {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne ""} {
    set constraints $::env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $constraints

synthesize -effort [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "medium"}] -stages $out/stages

# Results
write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt

# Counts for the run record
set summary [list "cells [llength [get_cells *]]"]
lappend summary "slvt [llength [get_cells -filter {ref_name =~ *_ASAP7_75t_SL} *]]"
lappend summary "lvt [llength [get_cells -filter {ref_name =~ *_ASAP7_75t_L} *]]"
lappend summary "clock_gates [llength [get_cells -filter {ref_name =~ ICG*} *]]"
lappend summary "macros [llength [get_cells -filter {ref_name =~ fakeregfile*} *]]"
lappend summary "flops [llength [get_cells -filter {ref_name =~ DFF*} *]]"
foreach clock {clk pclk} {
    if {[llength [get_clocks -quiet $clock]]} {
        set flops 0
        foreach register [all_registers -clock $clock -edge_triggered] {
            if {[string match DFF* [get_property $register ref_name]]} {
                incr flops
            }
        }
        lappend summary "flops_$clock $flops"
    }
}
set file [open $out/summary.txt w]
puts $file [join $summary \n]
close $file
