source flow/common.tcl
set ::clock_tree_built 1
load_stage
source flow/eco_route.tcl
set start [clock seconds]
set passes [route_with_recovery $::env(REPORTS)/drc_eco_case.rpt]
if {![design_is_routed]} {
  error "planted case has unrouted nets"
}
puts "Planted case routed after [expr {$passes}] recovery passes in [expr {[clock seconds] - $start}] s"
save_stage
