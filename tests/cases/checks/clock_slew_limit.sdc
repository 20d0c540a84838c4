# deliberate test bug: a clock-path slew limit of 1 ps, which no clock network meets
source constraints/rto_slice.func.sdc
set_max_transition -clock_path 1 [all_clocks]
