# Brodick-RMC top: steps that the shared back-end stages call by name (run_hook in corners.tcl)
#
# Each step lives in a script of its own, flow/brodick_rmc_HOOK.tcl, sourced at global level, and make counts it
# among the inputs of its stage only (flow/backend.mk).
foreach hook {tree_before_build tree_after_build cts_balance groute_before_route groute_before_global_route groute_after_route route_before_route eco_before_global_route eco_after_global_route} {
  set script [file join [file dirname [info script]] brodick_rmc_$hook.tcl]
  if {[file exists $script]} {
    proc $hook {} [list uplevel #0 [list source $script]]
  }
}

# Procedures that several steps share, flow/brodick_rmc_lib_*.tcl, which make counts among every back-end stage's inputs
foreach script [lsort [glob -nocomplain [file join [file dirname [info script]] brodick_rmc_lib_*.tcl]]] {
  source $script
}
