# SETTINGS
source scripts/analysis/session.tcl
set ::clock_tree_built 1
set input [setting INPUT $build/6_final.odb]
set folder [setting OUTPUT_DIR build/analysis/parasitics/wires]
if {![file exists $input]} { error "missing $input" }
file mkdir $folder
set stage [file rootname [file tail $input]]

# DESIGN
set started [clock seconds]
foreach file [corner_libraries SS] { read_liberty $file }
read_db $input
read_sdc constraints/func.sdc
set_parasitic_estimates

# ESTIMATES
# Both estimators write what they give each net, so that the extracted SPEF can be set against the tool's
# own figures as well as against the per-micron wire RC.
estimate_parasitics -placement -spef_file $folder/${stage}_placement.spef
set guided 0
foreach net [[block] getNets] {
  if {[llength [$net getGuides]]} { incr guided }
}
puts "Nets with route guides: $guided"
if {$guided} {
  estimate_parasitics -global_routing -spef_file $folder/${stage}_global_routing.spef
} else {
  puts "No route guides in $input, so there is no global routing estimate"
}

# NETS
# Pin capacitance is the SS Liberty figure of every load pin in fF. The span is the half perimeter of the pins.
set channel [open $folder/${stage}_nets.tsv w]
puts $channel [join {net type driver driver_cell loads pin_cap span guided} \t]
set count 0
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set driver ""
  set driver_cell ""
  set loads 0
  set pin_cap 0.0
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set driver $name
      set driver_cell [[[$iterm getInst] getMaster] getName]
    } elseif {[$iterm isInputSignal]} {
      incr loads
      set port [[get_pins $name] liberty_port]
      if {$port ne "NULL"} { set pin_cap [expr {$pin_cap + 1e15 * [$port capacitance NULL max]}] }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [$bterm getName]
      set driver_cell port
    } else {
      incr loads
    }
  }
  set box [$net getTermBBox]
  puts $channel [join [list [$net getName] [$net getSigType] $driver $driver_cell $loads $pin_cap \
    [microns [expr {[$box dx] + [$box dy]}]] [llength [$net getGuides]]] \t]
  incr count
}
close $channel
puts [format "Nets written: %d from %s in %d s" $count $stage [expr {[clock seconds] - $started}]]
if {!$count} { error "no signal net in $input" }
