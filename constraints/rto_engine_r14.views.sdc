# rto_engine of release 1.4 in its timing views: no driving cells and every mode pin free
set rto_mode views
set rto_crossings_by_clock 1
source [file join [file dirname [info script]] rto_engine_r14.sdc]
