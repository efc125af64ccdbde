# PIN-ACCESS SCREEN
# Runs the router's pin access alone on a planted database (INPUT), or on a planting made here when PLANT_COUNT
# is set (scripts/eco_case/plant.tcl with its settings, written to OUTPUT), and counts the signal pins that end
# without a preferred access point. It takes minutes where a detailed route takes about twenty, and a pin without
# an access point is what stops an incremental route (DRT-1231). It does not see a row pattern that fails only
# later in routing.
if {[info exists ::env(PLANT_COUNT)]} {
  source scripts/eco_case/plant.tcl
} else {
  source flow/common.tcl
  set ::clock_tree_built 1
  load_stage
}
set start [clock seconds]
pin_access
puts "Pin access in [expr {[clock seconds] - $start}] s"
set missing {}
set checked 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    incr checked
    if {![llength [$iterm getPrefAccessPoints]]} { lappend missing "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
if {!$checked} { error "no signal pin to screen" }
puts "Signal pins: $checked, without a preferred access point: [llength $missing]"
foreach pin [lrange $missing 0 30] { puts "  without access: $pin" }
