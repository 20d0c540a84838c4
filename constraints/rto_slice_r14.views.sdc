# rto_slice of release 1.4 in its timing views: no driving cells and every mode pin free
set rto_mode views
source [file join [file dirname [info script]] rto_slice_r14.sdc]
