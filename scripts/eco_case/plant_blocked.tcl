# PIN WITHOUT ACCESS
# A forced case for the ECO stage's recovering route: one scan flop's routed D pin in the densest lane slice gets
# a routing obstruction over its box on M1, and its net loses its wires, so that the incremental route has to
# reach a pin without an access point (DRT-1231). No ECO makes such an obstruction: the case shows each step of
# the recovery and where it ends when the pin cannot be reached at all.
source flow/common.tcl
set ::clock_tree_built 1
load_stage
lassign [lane_stripe] stripe_min stripe_max
set slice [expr {($stripe_max - $stripe_min) / 32.0}]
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
set victim ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[block] getInsts]] {
  if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_L"} continue
  set box [$inst getBBox]
  if {[$box xMin] < $slice_min || [$box xMax] > $slice_max} continue
  set pin [$inst findITerm D]
  if {[$pin getNet] eq "NULL" || [[$pin getNet] getWire] eq "NULL"} continue
  set victim $pin
  break
}
if {$victim eq ""} { error "no routed scan flop D pin in lane slice $densest" }
# BLOCK_LAYERS names the layers of the obstruction (M1 by default), BLOCK_MARGIN how far it reaches past the pin.
set layers [expr {[info exists ::env(BLOCK_LAYERS)] ? $::env(BLOCK_LAYERS) : "M1"}]
set margin [dbu [expr {[info exists ::env(BLOCK_MARGIN)] ? $::env(BLOCK_MARGIN) : 0}]]
set box [$victim getBBox]
foreach name $layers {
  set layer [[[ord::get_db] getTech] findLayer $name]
  if {$layer eq "NULL"} { error "no layer $name" }
  odb::dbObstruction_create [block] $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
set net [$victim getNet]
odb::dbWire_destroy [$net getWire]
puts [format "Blocked pin %s/D in lane slice %d: obstruction on %s over (%.3f %.3f) (%.3f %.3f) um and %.3f um past it, net %s loses its wires" \
  [[$victim getInst] getName] $densest $layers [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] \
  [microns [$box yMax]] [microns $margin] [$net getName]]
save_stage
