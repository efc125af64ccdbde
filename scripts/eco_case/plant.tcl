source flow/common.tcl
set ::clock_tree_built 1
load_stage
set new_master BUFx2_ASAP7_75t_L
set width [[[ord::get_db] findMaster $new_master] getWidth]

# VICTIM PIN
# The D pin of a scan flop that lies closest to its cell's edge, with a free gap on that side wide enough for the
# new cell and a routed net, so that the new cell sits against the pin's own wires.
set rows [dict create]
foreach inst [[block] getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set best ""
dict for {row cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set index 1} {$index < [llength $cells] - 1} {incr index} {
    lassign [lindex $cells $index] x_min x_max inst
    if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_L"} continue
    set pin [$inst findITerm D]
    if {[$pin getNet] eq "NULL" || [[$pin getNet] getWire] eq "NULL"} continue
    set shape [$pin getBBox]
    set left_gap [expr {$x_min - [lindex $cells [expr {$index - 1}] 1]}]
    set right_gap [expr {[lindex $cells [expr {$index + 1}] 0] - $x_max}]
    foreach side {left right} gap [list $left_gap $right_gap] \
        distance [list [expr {[$shape xMin] - $x_min}] [expr {$x_max - [$shape xMax]}]] {
      if {$gap < $width} continue
      set neighbour [lindex [lindex $cells [expr {$side eq "left" ? $index - 1 : $index + 1}]] 2]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance [$inst getName] $inst $side $neighbour] }
    }
  }
}
if {$best eq ""} {
  error "no scan flop with a free gap beside its D pin"
}
lassign $best distance name victim side neighbour
puts [format "Victim pin %s/D, %.3f um from its %s edge, net %s" $name [microns $distance] $side \
  [[[$victim findITerm D] getNet] getName]]

# NEW CELL
# The new cell buffers one input of the victim's other neighbour, so that the victim's own nets keep their
# wires, and it is placed flush against the victim on the pin's side.
set load ""
foreach iterm [$neighbour getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { set load $iterm; break }
}
if {$load eq ""} {
  error "neighbour [$neighbour getName] has no signal input"
}
set box [$victim getBBox]
set x [expr {$side eq "left" ? [$box xMin] - $width : [$box xMax]}]
global_route -start_incremental
set before [llength [[block] getInsts]]
insert_buffer -buffer_cell $new_master -load_pins [get_pins "[$neighbour getName]/[[$load getMTerm] getName]"] \
  -location [list [microns $x] [microns [$box yMin]]] -buffer_name eco_planted_buffer -net_name eco_planted_net
set planted [lindex [lsearch -all -inline -glob [lmap inst [[block] getInsts] {$inst getName}] eco_planted_buffer*] 0]
if {$planted eq "" || [llength [[block] getInsts]] != $before + 1} {
  error "insert_buffer did not add exactly one cell"
}
set planted [[block] findInst $planted]
$planted setOrient [$victim getOrient]
$planted setLocation $x [$box yMin]
$planted setPlacementStatus PLACED
foreach iterm [$planted getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts "Net [$net getName] loses its wires"
}
global_route -end_incremental
check_placement -verbose
puts [format "Planted %s at (%.3f, %.3f) um, %s of %s" $new_master [microns $x] [microns [$box yMin]] $side $name]
save_stage
