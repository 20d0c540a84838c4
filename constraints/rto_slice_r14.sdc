# rto_slice constraints of the 1.2 GHz grade (release 1.4) in ps and fF, read through a file that sets rto_mode
# (func, shift, bist or views)

# Clock
if {$rto_mode eq "shift"} {
    set period 10000
} else {
    set period 833
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
        # Memory test at speed: the sequencer owns the collars
        set_case_analysis 1 [get_ports bist_mode]
    }
    shift {
        # Scan: scan_en left free, so that both shift and capture are timed. It is every clock gate's test enable.
        set_case_analysis 1 [get_ports test_mode]
    }
    views {
        # The timing views leave every mode pin free, so that they hold the arcs of all three modes.
    }
}

# Boundary drive and load
# The top drives each slice pin through a spine repeater and loads each output with one. The views leave the driver
# out, since it would count into every arc and the top has drivers of its own.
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

# Port budgets
# Every slice port crosses one spine hop to a register at the top: up to 420 um on M4 (M6 for the expiry buses) with
# three BUFx12f repeaters, 263 ps at SS with derates. The hop's wire does not get faster with the clock, so the
# outside share keeps its picoseconds and the slice gives up the rest. An input gets the top's clock-to-output
# (95 ps), the hop and 40 ps of skew between the two trees, 398 ps in all, so 48% of 833 ps. An output gets the hop,
# the top's setup time (24 ps) and the same skew, 327 ps, so 40%. Scan shift gives 30% of the slow clock to each side.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
if {$rto_mode eq "shift"} {
    set input_budget [expr {0.30 * $period}]
    set output_budget [expr {0.30 * $period}]
} else {
    set input_budget [expr {0.48 * $period}]
    set output_budget [expr {0.40 * $period}]
}

proc slice_inputs {ports} {
    upvar core core input_budget budget
    set_input_delay {*}$core -max $budget [get_ports $ports]
    set_input_delay {*}$core -min 0 [get_ports $ports]
}

proc slice_outputs {ports} {
    upvar core core output_budget budget
    set_output_delay {*}$core -max $budget [get_ports $ports]
    set_output_delay {*}$core -min 0 [get_ports $ports]
}

# Send and ACK broadcasts with the time base
slice_inputs {send_valid send_path* send_tsn* send_resend send_stamp* ack_valid ack_path* ack_tsn* ack_stamp* time_now*}
slice_outputs {send_credit ack_credit}

# Expiries towards the merge
slice_outputs {expiry_valid expiry_path* expiry_tsn* expiry_age*}
slice_inputs {expiry_credit}

# Configuration, timeout lookup and events
slice_inputs {cfg_* hist_clear halve_tick}
slice_outputs {path_timeout* path_learned event_*}

# Reset, memory test and scan
slice_inputs {rst_n bist_mode bist_start test_mode scan_en scan_in*}
slice_outputs {slice_ready slice_drained bist_done bist_fail* scan_out*}
