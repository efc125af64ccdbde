source flow/common.tcl
read_db $::env(INPUT)

# UNIT BY NAME
# Registers and flow-inserted cells keep their names, and synthesized logic is named only by number.
proc unit_of {name master} {
  set name [string map {\\ ""} $name]
  if {[regexp {^u_decoder\.g_lane\[([0-9]+)\]} $name -> lane]} {
    if {[regexp {^(SDF|DFF)} $master]} { return lane_$lane }
    return lane_logic
  }
  switch -glob -- $name {
    u_decoder.* { return decoder }
    u_loader.* { return loader }
    u_bias.* { return bias }
    g_gen* { return generators }
    u_failure.* { return failure }
    u_regs.* - u_cdc_* - u_seq.* - u_rst_* { return registers }
    clkbuf* - clkload* - delaybuf* - hold* - place* - wire* - load_slew* - input* - output* - scan_*buffer {
      return buffers
    }
  }
  return ""
}

set die [[block] getDieArea]
set channel [open $::env(BOXES) w]
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $channel "stripe [join [lane_stripe]]"

# MACROS
foreach inst [macro_instances] {
  set box [$inst getBBox]
  puts $channel "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# CELLS
set cells {}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|TAPCELL)} $master]} continue
  set id [$inst getId]
  set unit($id) [unit_of [$inst getName] $master]
  lappend cells $inst
}

# UNIT BY CONNECTION
# Numbered logic takes the unit most common among its neighbours, repeated until nothing changes. Clock,
# scan and wide nets are left out, because they join units that the logic does not. Flow buffers carry a
# unit through the vote but are drawn as buffers.
foreach inst $cells {
  set id [$inst getId]
  set vote($id) [expr {$unit($id) in {"" buffers} ? "" : [regsub {^lane_[0-9]+$} $unit($id) lane_logic]}]
}
set nets {}
foreach net [[block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set members {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK SI SE}} continue
    lappend members [[$iterm getInst] getId]
  }
  if {[llength $members] < 2 || [llength $members] > 24} continue
  lappend nets $members
  foreach id $members { lappend joined($id) [expr {[llength $nets] - 1}] }
}
for {set round 1} {$round <= 40} {incr round} {
  set changed 0
  foreach inst $cells {
    set id [$inst getId]
    if {$vote($id) ne "" || ![info exists joined($id)]} continue
    set tally [dict create]
    foreach index $joined($id) {
      foreach other [lindex $nets $index] {
        if {$other != $id && [info exists vote($other)] && $vote($other) ne ""} { dict incr tally $vote($other) }
      }
    }
    if {[dict size $tally] == 0} continue
    set vote($id) [lindex [lsort -stride 2 -index 1 -integer -decreasing $tally] 0]
    incr changed
  }
  if {$changed == 0} break
}

set counts [dict create]
foreach inst $cells {
  set id [$inst getId]
  set class $unit($id)
  if {$class eq ""} { set class [expr {$vote($id) eq "" ? "other" : $vote($id)}] }
  dict incr counts [regsub {^lane_[0-9]+$} $class lane_registers]
  set box [$inst getBBox]
  puts $channel "cell $class [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# PINS
foreach term [[block] getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  if {![regexp {^(cap|res|load|apb|scan)_} $name -> group]} { set group clock }
  set box [[lindex [$term getBPins] 0] getBBox]
  puts $channel "pin $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $channel

puts "Vote rounds $round"
dict for {class count} $counts { puts [format "%-16s %6d" $class $count] }
