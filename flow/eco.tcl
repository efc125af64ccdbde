source flow/common.tcl
set ::clock_tree_built 1
load_stage
source flow/extract.tcl
source flow/eco_route.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set reports $build/reports

# ROUTED TIMING
# The routing stage's SPEF is read, not extracted here: extraction drops the router's patches, and the
# incremental route then found more than a million markers.
read_spef -corner slow [file rootname $::env(INPUT)].spef
read_spef -corner fast [file rootname $::env(INPUT)].spef
report_stage_timing
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
unset_case_analysis [get_ports scan_en]
set shift_hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
set_case_analysis 0 [get_ports scan_en]
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
puts [format "Routed slack: setup %.1f ps, hold %.1f ps, hold with scan_en free %.1f ps" \
  $setup_slack $hold_slack $shift_hold_slack]
puts "Routed pins over the slew limit: $slew_violations, over the capacitance limit: $cap_violations"
if {$setup_slack >= 0 && $hold_slack >= 0 && $shift_hold_slack >= 0 && !$slew_violations && !$cap_violations} {
  puts "No timing violation left, the routed database is kept as it is"
  save_stage
  exit
}

# ECO ROUND
# Cells that exist now are locked, so only new and resized cells move in legalization. Every net on a cell that
# was added, resized or moved loses its wires and is routed again.
set before [dict create]
foreach inst [[block] getInsts] {
  dict set before $inst [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10

# LONG ROUTED WIRES
# repair_design buffers a net on wires it estimates at 0.17 fF/um, and a routed signal wire can hold twice that.
# In run signoff-3 net3688 held 42.9 fF over 135 um from a BUFx5 and gave 331.7 ps at its far load against the
# kit's 320 ps at SS, and this repair left it alone. A net that repair did not touch keeps its routed parasitics,
# so the slews of its loads are read here, on every net whose pins span more than 30 um. Loads over 95% of the limit move to
# a new buffer halfway between the driver and their centre; that splits the wire in two.
set slew_limit 320.0
set slew_target [expr {0.95 * $slew_limit}]
set long_net [dbu 30.0]
set split_nets 0
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] <= $long_net} continue
  set driver ""
  set slow_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {$slew > $slew_target} { lappend slow_loads [list $iterm $pin $slew] }
    }
  }
  if {![llength $slow_loads]} continue
  if {$driver eq ""} {
    puts "Long routed wire: [$net getName] has loads over [format %.0f $slew_target] ps and no cell driver, left to sign-off"
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set load_x 0
  set load_y 0
  foreach load $slow_loads {
    lassign [[lindex $load 0] getAvgXY] found x y
    incr load_x $x
    incr load_y $y
  }
  set count [llength $slow_loads]
  set x [expr {($driver_x + $load_x / $count) / 2}]
  set y [expr {($driver_y + $load_y / $count) / 2}]
  incr split_nets
  puts [format "Long routed wire: %s, %d loads up to %.1f ps, buffer at (%.1f, %.1f) um" [$net getName] $count \
    [tcl::mathfunc::max {*}[lmap load $slow_loads {lindex $load 2}]] [microns $x] [microns $y]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
    -load_pins [lmap load $slow_loads {lindex $load 1}] -location [list [microns $x] [microns $y]] \
    -buffer_name eco_wire_buffer_$split_nets -net_name eco_wire_$split_nets
}
puts "Long routed wires split: $split_nets"

repair_timing -setup -setup_margin 5 -max_passes 5
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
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

# A new cell that abuts an untouched one can leave that cell's routed pin without an access point (DRT-1231),
# so new and resized cells keep a site free on each side.
foreach inst [dict keys $changed] { dpl::set_padding_inst $inst 1 1 }
detailed_placement
foreach inst [dict keys $changed] { dpl::set_padding_inst $inst 0 0 }
dict for {inst state} $before {
  if {[$inst getPlacementStatus] eq "LOCKED" && [lindex $state 2] eq "PLACED"} { $inst setPlacementStatus PLACED }
  if {[lindex $state 1] ne [$inst getLocation]} { dict set changed $inst 1 }
}

# NETS TO ROUTE AGAIN
# Every net on a changed cell, and every net on a cell within two sites of one in the same row, since a
# resized cell can still abut its neighbours.
set reach [dbu 0.108]
set rows [dict create]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set touched $changed
dict for {row cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $cells $index] x_min x_max inst
    if {![dict exists $changed $inst]} continue
    for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
      lassign [lindex $cells $other] other_min other_max neighbour
      if {$other_max < $x_min - $reach} break
      dict set touched $neighbour 1
    }
    for {set other [expr {$index + 1}]} {$other < $count} {incr other} {
      lassign [lindex $cells $other] other_min other_max neighbour
      if {$other_min > $x_max + $reach} break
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
puts "ECO cells changed: [dict size $changed], cells touched: [dict size $touched], nets rerouted: [dict size $rerouted]"
global_route -end_incremental -congestion_report_file $reports/congestion_5_3_eco.rpt

# DETAILED ROUTE
# The first ECO round stopped in its third iteration on a generator register's D pin without an access point,
# with 788 markers left.
route_with_recovery $reports/drc_5_3_eco.rpt
if {![design_is_routed]} {
  error "design has unrouted nets after the ECO"
}

save_stage
load_extracted_parasitics [file rootname $::env(OUTPUT)].spef
report_stage_timing
