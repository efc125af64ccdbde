source flow/common.tcl
load_stage
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# SRAM CLOCK PINS
# The tree builder would give the ten macros a tree of their own, balanced apart from the flops. Their clock
# pins are taken off the clock net here and hung on the register tree once it is built.
set macro_clocks {}
foreach inst [macro_instances] {
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Macro clock pins held out of the tree: [llength $macro_clocks]"

# WIDE CLOCK GATES
# The tree builder balances every branch to its latest. In release 1.2 that was the gate of the minima's held set,
# 1,920 registers across all 32 lanes, whose own tree took 176 ps at SS, 46 ps more than any other branch needed,
# so the whole tree was clocked later and each cross-branch path carried more derated clock path
# (runs/analysis-2.rst). Each gate with more than 300 registers is therefore cloned, one gate for each group of
# about 240 registers taken in order of x (four lanes), each placed at the centre of its group. The clones share
# the enable and the test enable, so each register sees the same gated clock.
proc clone_wide_gates {limit group_size} {
  set clones 0
  foreach inst [[block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL"} continue
    set sinks {}
    foreach iterm [$gclk getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y $iterm]
    }
    set count [llength $sinks]
    if {$count <= $limit} continue
    set groups [expr {int(ceil(double($count) / $group_size))}]
    set per [expr {int(ceil(double($count) / $groups))}]
    set sinks [lsort -integer -index 0 $sinks]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $sinks [expr {$group * $per}] [expr {($group + 1) * $per - 1}]]
      set sum_x 0.0
      set sum_y 0.0
      foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 0]}]
        set sum_y [expr {$sum_y + [lindex $member 1]}]
      }
      if {$group == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create [block] [$inst getMaster] "[$inst getName]_clone_$group"]
        foreach pin {CLK ENA SE} {
          [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create [block] "[$gclk getName]_clone_$group"]
        $net setSigType CLOCK
        [$gate findITerm GCLK] connect $net
        foreach member $members {
          set iterm [lindex $member 2]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      $gate setLocation [expr {round($sum_x / [llength $members])}] [expr {round($sum_y / [llength $members])}]
      $gate setPlacementStatus PLACED
    }
    puts "Clock gate [$inst getName]: $count registers in $groups groups"
  }
  return $clones
}
puts "Clock gate clones: [clone_wide_gates 300 240]"

# CLOCK TREES
# LVT buffers throughout. Wires are estimated on M5 (common settings), which keeps the insertion delay near
# 300 ps instead of the platform's average-layer figure. Leaf clusters of 20 flops over 40 um gave up to 80 ps
# of clock slew at TT, against sign-off's 60, and clusters of 12 over 25 um still gave 74 ps on 85 pins, at the
# far ends of leaf nets that spanned 32 by 18 um.
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 18 \
  -apply_ndr none \
  -repair_clock_nets

# GATED BRANCHES
# The tree builder balances the clock gates' subtrees against the ungated register tree only coarsely: their
# mean arrivals spread over about 80 ps. Each gate whose registers arrive early gets delay buffers in front of
# its clock pin, until its mean is within half a buffer of the median register's arrival at SS.
proc branch_of {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq {}} { return root }
    if {[string match ICG* [[$driver getMaster] getName]]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
}

proc branch_means {} {
  estimate_parasitics -placement
  set arrivals [dict create]
  set all {}
  foreach cell [all_registers -clock clk -cells] {
    set clock_pin [[sta::sta_to_db_inst $cell] findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set arrival [get_property [get_pins [$clock_pin getName]] arrival_max_rise]
    dict lappend arrivals [branch_of $clock_pin] $arrival
    lappend all $arrival
  }
  set means [dict create]
  dict for {branch values} $arrivals {
    dict set means $branch [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set sorted [lsort -real $all]
  return [list $means [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted 0] [lindex $sorted end]]
}

set buffer_step 17.0
set delay_buffers 0
for {set pass 0} {$pass < 2} {incr pass} {
  lassign [branch_means] means median earliest latest
  puts [format "Register arrivals at SS: %.1f to %.1f ps, median %.1f ps" $earliest $latest $median]
  dict for {branch mean} $means {
    if {$branch eq "root"} continue
    set count [expr {round(($median - $mean) / $buffer_step)}]
    set clock_pin [get_pins "[$branch getName]/CLK"]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $clock_pin \
        -buffer_name "clkbuf_gate_delay_$delay_buffers" -net_name "clknet_gate_delay_$delay_buffers"
      incr delay_buffers
    }
  }
}
lassign [branch_means] means median earliest latest
puts [format "Gate delay buffers %d, register arrivals at SS: %.1f to %.1f ps, median %.1f ps" \
  $delay_buffers $earliest $latest $median]

# MACROS ON THE REGISTER TREE
# Each macro clock pin gets a buffer of its own beside it, fed from the net that feeds the nearest leaf buffer,
# so that the macro is clocked with the flops it talks to. A BUFx4 there drove the pin's 25 fF with 105 ps of
# slew at SS and clocked the macros 28 to 65 ps after the mean flop, which took 4,476 hold buffers in front of
# their inputs (runs/analysis-1.rst, Where the spread comes from), since the macros' views ask for 50 ps of hold
# on every input. The buffer is therefore a BUFx12f, and it is fed three levels above the leaf buffer's input,
# so that the macros are clocked before their flops. On the placement estimate the leaf buffer's feed clocked them
# 0 to 33 ps after the median flop at SS (run hold-1), one level up 5 to 36 ps before it (hold-2), and two levels
# up 22 to 42 ps before it, the trapping-set macro 115 ps (hold-4). At global route the hold buffers with an SRAM
# input among their ends went from 2,331 (release 1.0.1) to 1,840 (hold-1) and 828 (hold-2), and on the smaller
# core from 1,298 (hold-3, one level up) to 624 (hold-4), where the worst SRAM write kept +204 ps of setup.
# Release 1.1 (run signoff-6) fed them two levels up and kept 1,298 functional hold cells at SRAM inputs. Three
# levels up (hold-5: macros 37 to 71 ps before the median register at SS) left 157 cells with an SRAM end and 2,604
# functional ones after detailed route and the ECO stage, with +57.5 ps of routed setup; release 1.1.1 (run
# signoff-7) signed that setting off with +78.7 ps of setup and 493 functional hold cells at SRAM inputs.
proc leaf_buffers {root_name} {
  set found {}
  set pending [list [[block] findNet $root_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![string match BUF* [$master getName]] || ![regexp {^(clkbuf|delaybuf)} [$inst getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set drives_flops 0
      foreach load [$output getITerms] {
        if {[[[$load getInst] getMaster] isSequential]} { set drives_flops 1; break }
      }
      if {$drives_flops} {
        lappend found $inst
      } else {
        lappend pending $output
      }
    }
  }
  return $found
}

set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_levels_up 3
set macro_buffers 0
foreach root [lsort -unique [lmap entry $macro_clocks {lindex $entry 1}]] {
  set leaves [leaf_buffers $root]
  if {![llength $leaves]} {
    error "no leaf buffer found under clock net $root"
  }
  foreach entry $macro_clocks {
    lassign $entry iterm net_name
    if {$net_name ne $root} continue
    set pin_box [$iterm getBBox]
    set pin_x [$pin_box xMin]
    set pin_y [$pin_box yMin]
    set nearest {}
    set best 1e18
    foreach leaf $leaves {
      lassign [$leaf getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $leaf
      }
    }
    set feed [[$nearest findITerm A] getNet]
    for {set level 0} {$level < $macro_clock_levels_up} {incr level} {
      set parent {}
      foreach candidate [$feed getITerms] {
        if {[$candidate isOutputSignal]} { set parent [$candidate getInst] }
      }
      if {$parent eq {} || ![string match BUF* [[$parent getMaster] getName]]} break
      set feed [[$parent findITerm A] getNet]
    }
    set name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _]_[[$iterm getMTerm] getName]"
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $macro_clock_buffer] $name]
    set output [odb::dbNet_create [block] "${name}_net"]
    $output setSigType CLOCK
    set macro_box [[$iterm getInst] getBBox]
    set x [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? $pin_x - [dbu 3.0] : $pin_x + [dbu 3.0]}]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    incr macro_buffers
  }
}
puts "Macro clock buffers: $macro_buffers"
if {$macro_buffers != [llength $macro_clocks]} {
  error "[llength $macro_clocks] macro clock pins, $macro_buffers macro clock buffers"
}

# LEAF BUFFERS AT THEIR FLOPS
# A leaf buffer whose branch point fell on a macro was moved to the far side of it, up to 30 um from its flops,
# and the long leaf wire then gave up to 79 ps of clock slew at TT. Each leaf buffer more than 8 um from the
# centre of its flops is moved there before legalization.
set moved_leaves 0
foreach inst [[block] getInsts] {
  if {![regexp {^clkbuf_} [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach load [$output getITerms] {
    if {![$load isInputSignal] || ![[[$load getInst] getMaster] isSequential]} continue
    set box [[$load getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {!$count} continue
  set centre_x [expr {round($sum_x / $count)}]
  set centre_y [expr {round($sum_y / $count)}]
  lassign [$inst getLocation] x y
  if {abs($x - $centre_x) + abs($y - $centre_y) > [dbu 8.0]} {
    $inst setLocation $centre_x $centre_y
    incr moved_leaves
  }
}
puts "Leaf buffers moved to their flops: $moved_leaves"

# TRUNK RULE
# The nets from the clk port down to the leaf buffers carry double spacing at the default width. The kit's deck
# forbids widths that are even multiples of the minimum (M4.W.3, M5.W.3), which a double width gave, and the
# pclk tree is left on the default rule, since its wide nets kept the router's last "Rect Only" markers.
create_ndr -name clock_trunk -spacing *2
set trunk {}
foreach root {clk} {
  set leaves [dict create]
  foreach leaf [leaf_buffers $root] { dict set leaves $leaf 1 }
  set pending [list [[block] findNet $root]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend trunk $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match clkbuf* [$inst getName]]} continue
      if {[dict exists $leaves $inst] || [[$inst findITerm Y] getNet] eq "NULL"} continue
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "Trunk nets with the non-default rule: [llength $trunk]"

# LEGALIZE THE TREE
set_placement_padding -global -left 0 -right 0
detailed_placement
global_connect

# MACRO CLOCK ARRIVALS
# Each macro clock pin's arrival against the flops of the nearest leaf net, late at SS and early at FF.
proc arrival_ps {pin kind} {
  return [get_property [get_pins $pin] $kind]
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
set register_late {}
set register_early {}
foreach cell [all_registers -clock clk -cells] {
  set clock_pin [[sta::sta_to_db_inst $cell] findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  lappend register_late [arrival_ps [$clock_pin getName] arrival_max_rise]
  lappend register_early [arrival_ps [$clock_pin getName] arrival_min_rise]
}
set register_late [lsort -real $register_late]
set register_early [lsort -real $register_early]
puts [format "Register clock pins: late %.1f ps median, early %.1f ps median" \
  [lindex $register_late [expr {[llength $register_late] / 2}]] [lindex $register_early [expr {[llength $register_early] / 2}]]]
foreach entry $macro_clocks {
  set iterm [lindex $entry 0]
  puts [format "Macro clock pin %s: late %.1f ps, early %.1f ps" [$iterm getName] \
    [arrival_ps [$iterm getName] arrival_max_rise] [arrival_ps [$iterm getName] arrival_min_rise]]
}

# MACRO FEEDS BY ARRIVAL
# In release 1.2 the five macros that this estimate clocked 33 to 51 ps before the median register at SS took 808
# of the 825 hold cells at SRAM inputs, and the five clocked 65 ps or more before it took 17, since the macros'
# views ask for 50 ps of hold on every input (runs/analysis-2.rst). Each macro clock pin under 65 ps is fed one
# level higher. The leads are all taken before any buffer moves, since each move changes the loads of two tree
# nets: the moved buffers load the net above with their wires, which clocks the other macros up to 14 ps later.
set macro_lead 65.0
set median_late [lindex $register_late [expr {[llength $register_late] / 2}]]
set raise {}
foreach entry $macro_clocks {
  set iterm [lindex $entry 0]
  set lead [expr {$median_late - [arrival_ps [$iterm getName] arrival_max_rise]}]
  if {$lead < $macro_lead} { lappend raise [list $iterm $lead] }
}
foreach item $raise {
  lassign $item iterm lead
  set buffer {}
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} { set buffer [$candidate getInst] }
  }
  set parent {}
  foreach candidate [[[$buffer findITerm A] getNet] getITerms] {
    if {[$candidate isOutputSignal]} { set parent [$candidate getInst] }
  }
  if {$parent eq {} || ![string match BUF* [[$parent getMaster] getName]]} {
    error "macro clock pin [$iterm getName]: no buffer above its feed"
  }
  set feed [[$parent findITerm A] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $feed
  puts [format "Macro clock pin %s: %.1f ps before the median register, fed one level higher" [$iterm getName] $lead]
}
estimate_parasitics -placement
set register_late [lsort -real [lmap cell [all_registers -clock clk -cells] {
  set clock_pin [[sta::sta_to_db_inst $cell] findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  arrival_ps [$clock_pin getName] arrival_max_rise
}]]
set median_late [lindex $register_late [expr {[llength $register_late] / 2}]]
foreach entry $macro_clocks {
  set iterm [lindex $entry 0]
  puts [format "Macro clock pin %s: late %.1f ps, %.1f ps before the median register (%.1f ps)" [$iterm getName] \
    [arrival_ps [$iterm getName] arrival_max_rise] [expr {$median_late - [arrival_ps [$iterm getName] arrival_max_rise]}] $median_late]
}

# SCAN ORDER
# The chains are stitched again by leaf net (flow/scan_order.tcl), and the listing that the checks read is
# written here. The stitching stage's listing stays as scan_chains_stitch.txt.
source flow/scan_order.tcl
restitch_by_leaf $build/scan_chains.txt

# PROPAGATED CLOCKS
# The constraints are read again with the tree built, which puts the port delays on the mean register arrival.
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
# Both corners are loaded, so each check is repaired at the corner where it is worst.
# Hold is repaired in two passes with margins from the hold lost between this stage's placement estimate and the
# extracted wires of release 1.0 at FF (runs/analysis-1.rst, Timing on estimated wires): functional endpoints
# first, with the scan inputs taken out by a hold false path, to 12 ps, which is the 99th percentile of the loss
# from global route to detailed route (12.2 ps); the global route stage repairs the placement estimate's wider
# tail (22.3 ps at the 99th percentile) on its own estimate. Then scan_en is released from case analysis, so that
# every shift hop through SI is repaired whatever the library's conditions on that pin, to 9 ps, the 99th
# percentile of the scan hops' placement-estimate loss (8.5 ps). Release 1.0 repaired both to 15 ps in one pass.
set functional_hold_margin 12
set scan_hold_margin 9
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10 -max_passes 10 -repair_tns 100
set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SI"]
puts "Scan inputs under a hold false path in the functional pass: [llength $scan_inputs]"
set_false_path -hold -to $scan_inputs
repair_timing -hold -hold_margin $functional_hold_margin -max_buffer_percent 20
unset_path_exceptions -hold -to $scan_inputs
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $scan_hold_margin -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0 -max_passes 5

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage
