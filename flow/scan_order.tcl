# SCAN ORDER BY LEAF NET
# Sourced by the clock tree stage once the tree is built and legalized, before any timing repair. The stitching
# stage orders each chain by clock gate and location before the tree exists, so a hop often joins flops of two
# leaf buffers, and the skew between them took a hold buffer on most hops (runs/analysis-1.rst, Hold cells).
# Here chains 0 to 6 are stitched again with the flops of one leaf net in sequence, the leaf nets of one clock
# branch in nearest-neighbour order, and the branches from west to east as before. Where the walk leaves a leaf
# net, a next leaf whose flops are clocked later at FF (early arrival, derated) than the current one costs
# distance, since that hop's hold shrinks by the difference. The pclk chain (7) keeps its order. The member
# set, the chain count, the equal lengths and the rule that no chain ends on a synchronizer stage are kept.
# Needs the stage's procs block, dbu, microns and branch_of.

proc scan_walk_chain {chain} {
  set net [[block] findNet "scan_in_${chain}_buffered"]
  if {$net eq "NULL"} { error "no net scan_in_${chain}_buffered" }
  set order {}
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { lappend next [$iterm getInst] }
    }
    if {[llength $next] == 0} break
    if {[llength $next] > 1} { error "net [$net getName] feeds [llength $next] SI pins" }
    set inst [lindex $next 0]
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { error "scan flop [$inst getName] has no QN net" }
  }
  return $order
}

proc scan_is_synchronizer {inst} {
  return [regexp {(stage_q|release_q|reset_q)} [$inst getName]]
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Early clock arrival of a flop at FF, in ps (the constraints' unit), on the estimated tree.
proc scan_early_arrival {inst} {
  set pin [get_pins [[$inst findITerm CLK] getName]]
  return [expr {[get_property $pin arrival_min_rise]}]
}

# Nearest-neighbour walk through a list of flops from a position; returns the flops in order.
proc scan_walk_flops {flops position} {
  set remaining {}
  foreach inst $flops { lappend remaining [list $inst [scan_centre $inst]] }
  set order {}
  while {[llength $remaining]} {
    set best 0
    set best_distance 1e18
    for {set index 0} {$index < [llength $remaining]} {incr index} {
      set distance [scan_distance $position [lindex $remaining $index 1]]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
    }
    lassign [lindex $remaining $best] inst position
    lappend order $inst
    set remaining [lreplace $remaining $best $best]
  }
  return $order
}

proc restitch_by_leaf {listing_file {lateness_cost_um_per_ps 4.0} {lateness_allowed_ps 2.0}} {
  set chains {}
  for {set chain 0} {$chain < 8} {incr chain} { lappend chains [scan_walk_chain $chain] }
  set members {}
  foreach chain [lrange $chains 0 6] { lappend members {*}$chain }
  set scan_flops 0
  foreach inst [[block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
  }
  if {[llength $members] + [llength [lindex $chains 7]] != $scan_flops} {
    error "chains hold [expr {[llength $members] + [llength [lindex $chains 7]]}] flops, the block $scan_flops scan flops"
  }

  # Leaf nets, their branches, centres and early arrivals at FF.
  set leaves [dict create]
  foreach inst $members {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }
  set branches [dict create]
  set leaf_centre [dict create]
  set leaf_arrival [dict create]
  dict for {net flops} $leaves {
    set sum_x 0
    set sum_y 0
    set arrival 0.0
    foreach inst $flops {
      lassign [scan_centre $inst] x y
      incr sum_x $x
      incr sum_y $y
      set arrival [expr {$arrival + [scan_early_arrival $inst]}]
    }
    set count [llength $flops]
    dict set leaf_centre $net [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    dict set leaf_arrival $net [expr {$arrival / $count}]
    dict lappend branches [branch_of [[lindex $flops 0] findITerm CLK]] $net
  }

  # Branches from west to east by the mean x of their flops, as the stitching stage orders them.
  set keyed {}
  dict for {branch nets} $branches {
    set sum 0
    set count 0
    foreach net $nets {
      incr sum [expr {[lindex [dict get $leaf_centre $net] 0] * [llength [dict get $leaves $net]]}]
      incr count [llength [dict get $leaves $net]]
    }
    lappend keyed [list [expr {$sum / $count}] $branch]
  }

  set cost_per_ps [dbu $lateness_cost_um_per_ps]
  set sequence {}
  set position {}
  set later_hops 0
  foreach entry [lsort -integer -index 0 $keyed] {
    set remaining [dict get $branches [lindex $entry 1]]
    set current {}
    while {[llength $remaining]} {
      set best 0
      set best_cost 1e18
      for {set index 0} {$index < [llength $remaining]} {incr index} {
        set net [lindex $remaining $index]
        if {$position eq {}} {
          # First leaf of all: the westmost one.
          set cost [lindex [dict get $leaf_centre $net] 0]
        } elseif {$current eq {}} {
          # First leaf of a branch: the nearest one.
          set cost [scan_distance $position [dict get $leaf_centre $net]]
        } else {
          set cost [scan_distance $position [dict get $leaf_centre $net]]
          set late [expr {[dict get $leaf_arrival $net] - [dict get $leaf_arrival $current] - $lateness_allowed_ps}]
          if {$late > 0} { set cost [expr {$cost + $late * $cost_per_ps}] }
        }
        if {$cost < $best_cost} {
          set best_cost $cost
          set best $index
        }
      }
      set net [lindex $remaining $best]
      set remaining [lreplace $remaining $best $best]
      if {$current ne {} && [dict get $leaf_arrival $net] > [dict get $leaf_arrival $current] + $lateness_allowed_ps} {
        incr later_hops
      }
      set start [expr {$position eq {} ? [dict get $leaf_centre $net] : $position}]
      set order [scan_walk_flops [dict get $leaves $net] $start]
      lappend sequence {*}$order
      set position [scan_centre [lindex $order end]]
      set current $net
    }
  }
  if {[llength $sequence] != [llength $members]} {
    error "new order holds [llength $sequence] flops, the chains [llength $members]"
  }

  # Seven chains of the old lengths; a chain that would end on a synchronizer stage ends on the last ordinary
  # flop before it.
  set new_chains {}
  set start 0
  for {set chain 0} {$chain < 7} {incr chain} {
    set length [llength [lindex $chains $chain]]
    set order [lrange $sequence $start [expr {$start + $length - 1}]]
    incr start $length
    if {[scan_is_synchronizer [lindex $order end]]} {
      for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
        if {![scan_is_synchronizer [lindex $order $index]]} break
      }
      if {$index < 0} { error "chain $chain holds only synchronizer flops" }
      set moved [lindex $order $index]
      set order [concat [lreplace $order $index $index] [list $moved]]
    }
    lappend new_chains $order
  }
  lappend new_chains [lindex $chains 7]

  # Stitching: the same nets as the stitching stage's, SI pins moved.
  set hops 0
  set leaf_hops 0
  set longest 0
  set listing [open $listing_file w]
  puts $listing "# chain position instance inverted (1: holds the complement of the bit shifted in at scan_in)"
  for {set chain 0} {$chain < 8} {incr chain} {
    set order [lindex $new_chains $chain]
    set previous [[block] findNet "scan_in_${chain}_buffered"]
    set previous_inst {}
    set position 0
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      if {$chain < 7} {
        $scan_input disconnect
        $scan_input connect $previous
      }
      if {$previous_inst ne {}} {
        incr hops
        if {[[$inst findITerm CLK] getNet] ne [[$previous_inst findITerm CLK] getNet]} { incr leaf_hops }
        set length [scan_distance [scan_centre $inst] [scan_centre $previous_inst]]
        if {$length > $longest} { set longest $length }
      }
      puts $listing "$chain $position [string map {\\ ""} [$inst getName]] [expr {$position % 2}]"
      set previous [[$inst findITerm QN] getNet]
      set previous_inst $inst
      incr position
    }
    set output_net [[[block] findBTerm "scan_out\[$chain\]"] getNet]
    set driver {}
    foreach iterm [$output_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq {} || [$driver findITerm A] eq "NULL"} { error "scan_out\[$chain\] has no buffer" }
    if {$chain < 7} {
      set tie_input [$driver findITerm A]
      $tie_input disconnect
      $tie_input connect $previous
    }
    puts $listing "$chain $position scan_out\[$chain\] [expr {$position % 2}]"
    if {[scan_is_synchronizer [lindex $order end]]} { error "chain $chain ends on a synchronizer stage" }
    puts [format "Chain %d: %d flops, last %s" $chain [llength $order] [[lindex $order end] getName]]
  }
  close $listing
  puts [format "Scan hops: %d, %d between leaf nets, %d to a later leaf at FF (over %.1f ps), longest %.1f um" \
    $hops $leaf_hops $later_hops $lateness_allowed_ps [microns $longest]]
}
