# The slice's final database without its third histogram macro

foreach inst [$block getInsts] {
  if {[regexp {^g_hist_bank\W+2\W+u_collar} [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
