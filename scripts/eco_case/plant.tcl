source flow/common.tcl
set ::clock_tree_built 1
load_stage
proc plant_setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
# How many cells, of which masters (used in turn), against which pins of which cells.
set count [plant_setting PLANT_COUNT 1]
set new_masters [plant_setting PLANT_MASTERS BUFx2_ASAP7_75t_L]
set victim_masters [plant_setting PLANT_VICTIMS SDFHx1_ASAP7_75t_L]
set victim_pins [plant_setting PLANT_PINS D]
set width 0
foreach master $new_masters {
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL"} { error "no master $master" }
  set width [expr {max($width, [$found getWidth])}]
}

# VICTIM PINS
# The D pin of a scan flop that lies closest to its cell's edge, with a free gap on that side wide enough for the
# new cell and a routed net, so that the new cell sits against the pin's own wires. With more than one cell to
# plant, the victims come from the densest of the 32 lane slices (cell area over slice area), each gap and each
# neighbour used once, and the new cells get no free site beside them, unlike the ECO stage's own cells.
lassign [lane_stripe] stripe_min stripe_max
set slice [expr {($stripe_max - $stripe_min) / 32.0}]
set slice_min ""
set slice_max ""
if {$count > 1} {
  set area [dict create]
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set index [expr {int(([$box xMin] - $stripe_min) / $slice)}]
    if {$index < 0 || $index > 31} continue
    dict incr area $index [expr {[$box getDX] * [$box getDY] / 1000}]
  }
  set densest [lindex [lsort -stride 2 -index 1 -integer -decreasing $area] 0]
  set slice_min [expr {round($stripe_min + $densest * $slice)}]
  set slice_max [expr {round($stripe_min + ($densest + 1) * $slice)}]
  puts [format "Densest lane slice: %d, x %.2f to %.2f um" $densest [microns $slice_min] [microns $slice_max]]
}
set rows [dict create]
foreach inst [[block] getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set candidates {}
dict for {row cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set index 1} {$index < [llength $cells] - 1} {incr index} {
    lassign [lindex $cells $index] x_min x_max inst
    if {[[$inst getMaster] isBlock] || ![string match $victim_masters [[$inst getMaster] getName]]} continue
    if {$slice_min ne "" && ($x_min < $slice_min || $x_max > $slice_max)} continue
    # The routed input pins named by PLANT_PINS, and their distance to each edge of the cell.
    set left_distance ""
    set right_distance ""
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal] || ![string match $victim_pins [[$pin getMTerm] getName]]} continue
      if {[$pin getNet] eq "NULL" || [[$pin getNet] getSigType] ne "SIGNAL" || [[$pin getNet] getWire] eq "NULL"} continue
      set shape [$pin getBBox]
      set left [expr {[$shape xMin] - $x_min}]
      set right [expr {$x_max - [$shape xMax]}]
      if {$left_distance eq "" || $left < $left_distance} { set left_distance $left }
      if {$right_distance eq "" || $right < $right_distance} { set right_distance $right }
    }
    if {$left_distance eq ""} continue
    set left_gap [expr {$x_min - [lindex $cells [expr {$index - 1}] 1]}]
    set right_gap [expr {[lindex $cells [expr {$index + 1}] 0] - $x_max}]
    foreach side {left right} gap [list $left_gap $right_gap] distance [list $left_distance $right_distance] {
      if {$gap < $width} continue
      set neighbour [lindex [lindex $cells [expr {$side eq "left" ? $index - 1 : $index + 1}]] 2]
      # The neighbour needs a signal input for the new cell to buffer.
      set load ""
      foreach iterm [$neighbour getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          set load $iterm
          break
        }
      }
      if {$load eq ""} continue
      lappend candidates [list $distance [$inst getName] $inst $side $neighbour $row $load]
    }
  }
}
set chosen {}
set used [dict create]
foreach candidate [lsort -integer -index 0 $candidates] {
  lassign $candidate distance name victim side neighbour row load
  set gap_key [list $row [expr {$side eq "left" ? [[$victim getBBox] xMin] : [[$victim getBBox] xMax]}]]
  if {[dict exists $used $victim] || [dict exists $used $neighbour] || [dict exists $used $gap_key]} continue
  dict set used $victim 1
  dict set used $neighbour 1
  dict set used $gap_key 1
  lappend chosen $candidate
  if {[llength $chosen] == $count} break
}
if {[llength $chosen] < $count} {
  error "only [llength $chosen] scan flops with a free gap beside their D pin, $count wanted"
}

# NEW CELLS
# Each new cell buffers one input of its victim's other neighbour, so that the victim's own nets keep their
# wires, and it is placed flush against the victim on the pin's side.
global_route -start_incremental
set planted_nets {}
set number 0
foreach candidate $chosen {
  lassign $candidate distance name victim side neighbour row load
  incr number
  set new_master [lindex $new_masters [expr {($number - 1) % [llength $new_masters]}]]
  set width [[[ord::get_db] findMaster $new_master] getWidth]
  puts [format "Victim %s (%s), input pin %.3f um from its %s edge" $name [[$victim getMaster] getName] \
    [microns $distance] $side]
  set box [$victim getBBox]
  set x [expr {$side eq "left" ? [$box xMin] - $width : [$box xMax]}]
  set before [dict create]
  foreach inst [[block] getInsts] { dict set before $inst 1 }
  insert_buffer -buffer_cell $new_master -load_pins [get_pins "[$neighbour getName]/[[$load getMTerm] getName]"] \
    -location [list [microns $x] [microns [$box yMin]]] -buffer_name eco_planted_buffer_$number \
    -net_name eco_planted_net_$number
  set added [lmap inst [[block] getInsts] {expr {[dict exists $before $inst] ? [continue] : $inst}}]
  if {[llength $added] != 1} {
    error "insert_buffer added [llength $added] cells instead of one"
  }
  set planted [lindex $added 0]
  $planted setOrient [$victim getOrient]
  $planted setLocation $x [$box yMin]
  $planted setPlacementStatus PLACED
  foreach iterm [$planted getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend planted_nets [$net getName]
  }
  puts [format "Planted %s at (%.3f, %.3f) um, %s of %s" $new_master [microns $x] [microns [$box yMin]] $side $name]
}
global_route -end_incremental
check_placement -verbose
puts "Planted cells: [llength $chosen], nets without wires: [llength [lsort -unique $planted_nets]]"
save_stage
