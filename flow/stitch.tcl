source flow/common.tcl
load_stage

# CHAIN MEMBERS
# Chains 0 to 6 take the clk flops and chain 7 the pclk flops. The reset synchronizers' async-clear flops are
# not scan flops and stay out.
set apb_flops [dict create]
foreach cell [all_registers -clock pclk -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set apb_flops $inst 1
  } elseif {![string match DFFASR* [[$inst getMaster] getName]]} {
    error "pclk flop [$inst getName] is neither a scan flop nor a synchronizer clear stage"
  }
}
set core_members {}
set apb_members {}
foreach inst [[block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set entry [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  if {[dict exists $apb_flops $inst]} {
    lappend apb_members $entry
  } else {
    lappend core_members $entry
  }
}

# ORDER BY CLOCK BRANCH AND LOCATION
# Neighbours in a chain share a clock gate where possible, so that a shift hop sees the skew inside one branch
# and not the spread between the gates' subtrees, which would need a hold buffer on most hops. The flops of each
# branch snake upward through bands of eight rows, branches follow each other from west to east, and the whole
# sequence is cut into seven chains of equal length.
set band_height [dbu 2.16]

proc snake {members} {
  global band_height
  set bands [dict create]
  foreach entry $members {
    dict lappend bands [expr {[lindex $entry 1] / $band_height}] $entry
  }
  set order {}
  set flip 0
  foreach band [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 0 [dict get $bands $band]]
    if {$flip} { set row [lreverse $row] }
    lappend order {*}$row
    set flip [expr {!$flip}]
  }
  return $order
}

set branches [dict create]
foreach entry $core_members {
  dict lappend branches [[[lindex $entry 2] findITerm CLK] getNet] $entry
}
set keyed {}
dict for {net members} $branches {
  set total 0
  foreach entry $members { incr total [lindex $entry 0] }
  lappend keyed [list [expr {$total / [llength $members]}] $net]
}
set sequence {}
foreach branch [lsort -integer -index 0 $keyed] {
  lappend sequence {*}[snake [dict get $branches [lindex $branch 1]]]
}
puts "Clock branches on clk: [dict size $branches]"

set chains {}
set size [expr {[llength $sequence] / 7}]
set extra [expr {[llength $sequence] % 7}]
set start 0
for {set chain 0} {$chain < 7} {incr chain} {
  set length [expr {$size + ($chain < $extra ? 1 : 0)}]
  lappend chains [lrange $sequence $start [expr {$start + $length - 1}]]
  incr start $length
}
lappend chains [snake $apb_members]

# CHAIN ENDS
# scan_out must never be fed by a synchronizer stage, whose output may reach only the next stage. Where a chain
# would end on one, the last ordinary flop before it is moved to the end.
proc is_synchronizer {inst} {
  return [regexp {(stage_q|release_q|reset_q)} [$inst getName]]
}

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  if {[is_synchronizer [lindex $order end 2]]} {
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
      if {![is_synchronizer [lindex $order $index 2]]} break
    }
    if {$index < 0} {
      error "chain $chain holds only synchronizer flops"
    }
    set moved [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $moved]]
    lset chains $chain $order
  }
}

# STITCHING
# Each flop's SI leaves its own QN and takes the previous flop's QN, so every hop inverts. The scan_in pins get
# a buffer of their own, and each scan_out pin's buffer, which synthesis put in front of the tie cell, is moved
# to the chain's last QN.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

proc add_buffer {name location input output} {
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

proc pin_location {name} {
  set box [[lindex [[[block] findBTerm $name] getBPins] 0] getBBox]
  set core [[block] getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [dbu 1.0], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [dbu 1.0], [$box yMin]))}]
  return [list $x $y]
}

# The clock tree stage stitches the chains again by leaf net and writes the listing that the checks read.
set listing [open $build/scan_chains_stitch.txt w]
puts $listing "# chain position instance inverted (1: holds the complement of the bit shifted in at scan_in)"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  set input_term [[block] findBTerm "scan_in\[$chain\]"]
  set input_net [$input_term getNet]
  set previous [odb::dbNet_create [block] "scan_in_${chain}_buffered"]
  add_buffer "scan_in_${chain}_buffer" [pin_location "scan_in\[$chain\]"] $input_net $previous

  set position 0
  foreach entry $order {
    set inst [lindex $entry 2]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    puts $listing "$chain $position [string map {\\ ""} [$inst getName]] [expr {$position % 2}]"
    set previous [output_net $inst]
    incr position
  }

  set output_net [[[block] findBTerm "scan_out\[$chain\]"] getNet]
  set driver {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne {} && [$driver findITerm A] ne "NULL"} {
    set tie_input [$driver findITerm A]
    $tie_input disconnect
    $tie_input connect $previous
    $driver setPlacementStatus PLACED
  } else {
    if {$driver ne {}} { odb::dbInst_destroy $driver }
    add_buffer "scan_out_${chain}_buffer" [pin_location "scan_out\[$chain\]"] $previous $output_net
  }
  puts $listing "$chain $position scan_out\[$chain\] [expr {$position % 2}]"
  puts [format "Chain %d: %d flops, last %s" $chain [llength $order] [[lindex $order end 2] getName]]
}
close $listing

# Tie cells that fed only the scan outputs are removed.
foreach inst [[block] getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    puts "Removed unused tie cell [$inst getName]"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}

# LEGALIZATION
detailed_placement
check_placement -verbose
save_stage
