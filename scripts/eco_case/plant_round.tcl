# ECO ROUND WITHOUT FREE SITES
# The ECO stage's hold repair on the routed database, with a wider margin so that it adds some hundreds of cells,
# legalized without the free site that the stage keeps beside each new or resized cell, as the first ECO round of
# release 1.0 did. The nets are released as the stage releases them: every net on a changed cell and on the cells
# within two sites of one in its row. The result is routed by scripts/eco_case/route.tcl.
source flow/common.tcl
set ::clock_tree_built 1
load_stage
set margin [expr {[info exists ::env(PLANT_HOLD_MARGIN)] ? $::env(PLANT_HOLD_MARGIN) : 12}]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
read_spef -corner slow [file rootname $::env(INPUT)].spef
read_spef -corner fast [file rootname $::env(INPUT)].spef

set before [dict create]
foreach inst [[block] getInsts] {
  dict set before $inst [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $margin
set_case_analysis 0 [get_ports scan_en]

set changed [dict create]
foreach inst [[block] getInsts] {
  if {![dict exists $before $inst]} {
    dict set changed $inst 1
  } elseif {[lindex [dict get $before $inst] 0] ne [[$inst getMaster] getName]} {
    dict set changed $inst 1
  } elseif {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
# No padding: the new cells may abut the routed cells around them.
detailed_placement
dict for {inst state} $before {
  if {[$inst getPlacementStatus] eq "LOCKED" && [lindex $state 2] eq "PLACED"} { $inst setPlacementStatus PLACED }
  if {[lindex $state 1] ne [$inst getLocation]} { dict set changed $inst 1 }
}

set reach [dbu 0.108]
set rows [dict create]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set touched $changed
set abutting 0
dict for {row cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $cells $index] x_min x_max inst
    if {![dict exists $changed $inst]} continue
    for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
      lassign [lindex $cells $other] other_min other_max neighbour
      if {$other_max < $x_min - $reach} break
      if {$other_max == $x_min} { incr abutting }
      dict set touched $neighbour 1
    }
    for {set other [expr {$index + 1}]} {$other < $count} {incr other} {
      lassign [lindex $cells $other] other_min other_max neighbour
      if {$other_min > $x_max + $reach} break
      if {$other_min == $x_max} { incr abutting }
      dict set touched $neighbour 1
    }
  }
}
set rerouted [dict create]
foreach inst [dict keys $touched] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    dict set rerouted $net 1
  }
}
foreach net [dict keys $rerouted] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "Hold margin $margin ps: cells changed [dict size $changed], abutting sides $abutting, cells touched\
 [dict size $touched], nets rerouted [dict size $rerouted]"
global_route -end_incremental
check_placement -verbose
save_stage
