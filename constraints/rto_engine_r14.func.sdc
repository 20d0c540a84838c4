# rto_engine of release 1.4 in function mode
set rto_mode func
set rto_crossings_by_clock 1
source [file join [file dirname [info script]] rto_engine_r14.sdc]
