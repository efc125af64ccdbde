source flow/common.tcl
load_stage
estimate_parasitics -placement

# SCAN ENABLE TREE
# scan_en reaches every flop and clock gate. Repair alone strings its loads into buffer chains by slew, and
# stalls when given a fanout limit, so the tree is built here: a BUFx4 at the centre of the loads of each
# 12 um tile, and a BUFx12f for each row of tiles at the centre of its tile buffers, fed from the port.
set db [ord::get_db]
set scan_enable [[block] findNet scan_en]
set core [[block] getCoreArea]
set tile [dbu 12.0]
set tiles [dict create]
foreach iterm [$scan_enable getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [[$iterm getInst] getLocation] x y
  dict lappend tiles [list [expr {($y - [$core yMin]) / $tile}] [expr {($x - [$core xMin]) / $tile}]] $iterm
}

proc add_buffer {master name x y input output} {
  set buffer [odb::dbInst_create [block] $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

proc centre {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

set rows [dict create]
dict for {key loads} $tiles {
  lassign $key row column
  set net [odb::dbNet_create [block] scan_en_tile_${row}_$column]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  dict lappend rows $row [list $net [centre [lmap iterm $loads {[$iterm getInst] getLocation}]]]
}
set buffers 0
dict for {row tile_list} $rows {
  set row_net [odb::dbNet_create [block] scan_en_row_$row]
  foreach entry $tile_list {
    lassign $entry net location
    add_buffer [$db findMaster BUFx4_ASAP7_75t_L] [$net getName]_buffer {*}$location $row_net $net
    incr buffers
  }
  add_buffer [$db findMaster BUFx12f_ASAP7_75t_L] scan_en_row_${row}_buffer \
    {*}[centre [lmap entry $tile_list {lindex $entry 1}]] $scan_enable $row_net
  incr buffers
}
puts "scan_en tree: $buffers buffers over [dict size $tiles] tiles in [dict size $rows] rows"

# PORT BUFFERS
# Each functional port meets a buffer beside its pin. The scan ports are left to the stitching stage, which
# gives them buffers of its own, and the clock ports already meet the trees' root buffers.
set scan_port_nets {}
foreach term [[block] getBTerms] {
  if {[string match scan_* [$term getName]] && [$term getNet] ne "NULL"} { lappend scan_port_nets [[$term getNet] getName] }
}
estimate_parasitics -placement
set_dont_touch [get_nets $scan_port_nets]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
unset_dont_touch [get_nets $scan_port_nets]

# scan_mode is held by case analysis in every mode, which buffer_ports skips.
set scan_mode_pin [lindex [[[block] findBTerm scan_mode] getBPins] 0]
set scan_mode_box [$scan_mode_pin getBBox]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net scan_mode -buffer_name scan_mode_buffer -net_name scan_mode_buffered \
  -location [list [microns [expr {[$scan_mode_box xMax] + [dbu 1.0]}]] [microns [$scan_mode_box yMin]]]

# ELECTRICAL REPAIR
# The functional SDC holds scan_en by case analysis, which hides its tree from repair. It is released here.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]

# SETUP REPAIR
repair_timing -setup -setup_margin 0 -max_passes 10 -verbose

report_worst_slack -max
report_tns
save_stage
