# rto_engine constraints of the 1.2 GHz grade (release 1.4) for every mode, in ps and fF, read through a file that sets
# rto_mode (func, shift, bist or views)

# Clocks
# In scan shift the tester runs both clocks at 100 MHz.
if {$rto_mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 833
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Mode
switch $rto_mode {
    func {
        # Function mode: no scan and no memory test
        set_case_analysis 0 [get_ports test_mode]
        # Function mode: the scan muxes pass functional data
        set_case_analysis 0 [get_ports scan_en]
        # Function mode: the collars give the macros to the logic
        set_case_analysis 0 [get_ports bist_mode]
    }
    bist {
        # Memory test at speed: no scan
        set_case_analysis 0 [get_ports test_mode]
        # Memory test at speed: the scan muxes pass functional data
        set_case_analysis 0 [get_ports scan_en]
        # Memory test at speed: the sequencers own the collars
        set_case_analysis 1 [get_ports bist_mode]
    }
    shift {
        # Scan: the logic's reset synchronizers bypassed (send_ready and ack_ready keep the synchronized core reset),
        # scan_en left free so that shift and capture are timed. scan_en is every clock gate's test enable.
        set_case_analysis 1 [get_ports test_mode]
    }
    views {
        # The timing views leave every mode pin free, so that they hold the arcs of all three modes.
    }
}

# Boundary drive and load
# The views leave the driver out, since it would count into every arc and the level above has drivers of its own.
if {$rto_mode ne "views"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Timing derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macros have a typical view only, so they take a 10% derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

proc port_inputs {clock budget ports} {
    set_input_delay {*}$clock -max $budget [get_ports $ports]
    set_input_delay {*}$clock -min 0 [get_ports $ports]
}

proc port_outputs {clock budget ports} {
    set_output_delay {*}$clock -max $budget [get_ports $ports]
    set_output_delay {*}$clock -min 0 [get_ports $ports]
}

# Chains 0 to 50 shift on clk and chain 51 on pclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 51} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set apb_scan_in {scan_in[51]}
set apb_scan_out {scan_out[51]}

if {$rto_mode eq "shift"} {
    # Scan shift: every port has 3.0 ns of the tester's cycle, on the clock of its chain. The logic's reset
    # synchronizers are bypassed, so rst_n and presetn are timed like data, and scan_en reaches the flops of both
    # clocks.
    port_inputs $core 3000 {send_valid send_data* ack_valid ack_data* rtx_ready test_mode scan_en rst_n}
    port_outputs $core 3000 {send_ready ack_ready rtx_valid rtx_data* bist_done bist_pass}
    port_inputs $core 3000 $core_scan_in
    port_outputs $core 3000 $core_scan_out
    port_inputs $apb 3000 [concat {apb_sel apb_enable apb_write apb_addr* apb_wdata* presetn} $apb_scan_in]
    set_input_delay {*}$apb -max 3000 -add_delay [get_ports scan_en]
    set_input_delay {*}$apb -min 0 -add_delay [get_ports scan_en]
    port_outputs $apb 3000 [concat {apb_rdata* apb_ready apb_slverr} $apb_scan_out]
} else {
    # West edge: send and ACK records
    port_inputs $core 450 {send_valid send_data* ack_valid ack_data*}
    port_outputs $core 500 {send_ready ack_ready}

    # East edge: retransmit requests
    port_inputs $core 450 {rtx_ready}
    port_outputs $core 500 {rtx_valid rtx_data*}

    # South edge: APB
    port_inputs $apb 4500 {apb_sel apb_enable apb_write apb_addr* apb_wdata*}
    port_outputs $apb 4500 {apb_rdata* apb_ready apb_slverr}

    # South edge: test and memory test
    port_inputs $core 450 [concat {test_mode scan_en} $core_scan_in]
    port_outputs $core 500 [concat {bist_done bist_pass} $core_scan_out]
    port_inputs $apb 450 $apb_scan_in
    port_outputs $apb 500 $apb_scan_out
}

# Asynchronous inputs
# bist_mode and bist_start, and outside scan shift also rst_n and presetn, enter two-flop synchronizers. They get no
# input delay: we bound each to one core period so the synchronizer sees a clean edge, and drop the hold check, which
# has no meaning for an asynchronous pin.
if {$rto_mode eq "shift"} {
    set asynchronous {bist_mode bist_start}
} else {
    set asynchronous {rst_n presetn bist_mode bist_start}
}
set_max_delay 833 -ignore_clock_latency -from [get_ports $asynchronous]
# Asynchronous pins into synchronizers: no hold relation to either clock
set_false_path -hold -from [get_ports $asynchronous]

# Crossings between clk and pclk
# Every register path between the two clocks ends at a two-flop synchronizer (APB request and acknowledge) or at a
# register that loads held address, data or read data only under such a synchronized handshake. The bound keeps the
# held data within one core period of its qualifier.
set core_registers [all_registers -clock clk]
set apb_registers [all_registers -clock pclk]
# From release 1.3 the core side is named by its clock in function and memory test modes. Named register by
# register, every core register starts an exception, and synthesis then gates no core register's clock; by clock,
# the same paths are bound. In shift scan_en is launched by clk too and reaches the pclk chain, which must keep its
# 10 ns, so shift keeps the registers.
if {[info exists rto_crossings_by_clock] && $rto_crossings_by_clock && $rto_mode in {func bist}} {
    set core_start [get_clocks clk]
    set core_end [get_clocks clk]
} else {
    set core_start $core_registers
    set core_end $core_registers
}
set_max_delay 833 -ignore_clock_latency -from $core_start -to $apb_registers
set_max_delay 833 -ignore_clock_latency -from $apb_registers -to $core_end
# Unrelated clocks: hold between their registers has no meaning, the bound above stays
set_false_path -hold -from $core_start -to $apb_registers
# Unrelated clocks: hold between their registers has no meaning, the bound above stays
set_false_path -hold -from $apb_registers -to $core_end
