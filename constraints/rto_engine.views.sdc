# rto_engine for its timing views: no driving cells and every mode pin free
set rto_mode views
source [file join [file dirname [info script]] rto_engine.sdc]
