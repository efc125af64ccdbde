source flow/common.tcl
source flow/extract.tcl
set ::clock_tree_built 1
load_stage
source flow/eco_route.tcl

# Signal nets without wires are what the first pass routes.
set open_nets 0
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr open_nets }
}
puts "Signal nets without wires before the route: $open_nets"

set start [clock seconds]
set passes [route_with_recovery $::env(REPORTS)/drc_eco_case.rpt]
if {![design_is_routed]} {
  error "planted case has unrouted nets"
}
puts "Planted case routed after [expr {$passes}] recovery passes in [expr {[clock seconds] - $start}] s"
save_stage

# SLACK AFTER
# The routed case extracted as the ECO stage extracts its own result, at both corners.
load_extracted_parasitics [file rootname $::env(OUTPUT)].spef
report_stage_timing
