source scripts/analysis/session.tcl

# SESSION
set corner [setting CORNER SS]
set mode [setting MODE func]
set check [setting CHECK [expr {$corner eq "FF" ? "hold" : "setup"}]]
set side [dict get {setup max hold min} $check]
set database [setting DATABASE $build/6_final.odb]
set parasitics [setting SPEF build/signoff_full/parasitics/$corner.spef]
set output [setting OUTPUT build/analysis/clock]
file mkdir $output
set started [clock seconds]
load_session $corner $mode $database $parasitics $output
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# CLOCKED REGISTERS
# A register without a clock drops out of every class without a word, so none may be left unclocked.
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} { lappend unclocked [get_full_name $pin] }
}
if {[llength $unclocked]} {
  error "[llength $unclocked] register clock pins have no clock arrival, first [lindex $unclocked 0]"
}

# REGISTER GROUPS
# Lane registers are found by instance name. The shifters' outputs land in shifted_read (forward) and
# write_data (inverse) of the receiving lane, and their inputs leave post_read and posterior.
set lane_registers [dict create]
set shift_inputs [dict create]
set shift_outputs [dict create]
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {![regexp {^u_decoder\.g_lane\[([0-9]+)\]\.u_lane\.([A-Za-z_0-9.]+)} $name -> lane register]} continue
  if {[regexp {^(shifted_read|write_data)$} $register]} {
    dict lappend shift_outputs $lane $cell
  } else {
    dict lappend lane_registers $lane $cell
  }
  if {[regexp {^(post_read|posterior)$} $register]} { dict lappend shift_inputs $lane $cell }
}
foreach group {lane_registers shift_inputs shift_outputs} {
  if {[dict size [set $group]] != 32} { error "$group found in [dict size [set $group]] lanes, 32 expected" }
}

proc data_pins {cells} {
  get_pins -of_objects $cells -filter "lib_pin_name==D"
}

proc scan_pins {cells} {
  get_pins -of_objects $cells -filter "lib_pin_name==SI"
}

set macro_cells [get_cells [lmap inst [macro_instances] { $inst getName }]]
set macro_inputs {}
foreach pin [get_pins -of_objects $macro_cells -filter "direction==input"] {
  if {[get_property $pin is_clock]} continue
  lappend macro_inputs $pin
}
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name=~ICG*"] -filter "lib_pin_name==ENA"]
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} { lappend flops $cell }
}
set stream_inputs [get_ports {cap_tready res_tready load_tdata[*] load_tvalid load_tlast}]
set stream_outputs [get_ports {cap_tdata[*] cap_tvalid cap_tlast res_tdata[*] res_tvalid load_tready}]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set amounts [get_cells -quiet {u_decoder.forward_amount* u_decoder.inverse_amount*}]

# An empty set would widen a search to the whole design.
foreach set {macro_cells macro_inputs gate_enables flops stream_inputs stream_outputs apb_inputs apb_outputs amounts} {
  if {![llength [set $set]]} { error "nothing found for $set" }
}

# PATH SEARCH
# The worst path of a class is the worst of one or more searches. A search frees the path ends of the one
# before, so each end is read out at once. A class that finds no path fails, unless its check is cut by the
# constraints (the crossings' and resets' hold).
proc ps {seconds} { format %.1f [sta::time_sta_ui $seconds] }

# Cells between the start and end points, with their masters counted, and the launching clock pin.
proc path_cells {end start} {
  set pins [lreverse [[$end path] pins]]
  set at [lsearch -exact $pins $start]
  if {$at < 0} { error "startpoint [get_full_name $start] not on its own path" }
  set clock_pin [expr {$at > 0 ? [lindex $pins $at-1] : {}}]
  set cells {}
  foreach pin [lrange $pins $at+1 end-1] {
    if {[$pin is_top_level_port]} continue
    set inst [$pin instance]
    if {[lsearch -exact $cells $inst] < 0} { lappend cells $inst }
  }
  set masters [dict create]
  foreach inst $cells { dict incr masters [regsub {_ASAP7_75t_} [[$inst liberty_cell] name] _] }
  set counted [lsort -integer -decreasing -index 1 [lmap {master count} $masters { list $master $count }]]
  return [list [llength $cells] [join [lmap entry $counted { join [lreverse $entry] " " }] ", "] $clock_pin]
}

# Clock arrivals at the launching and capturing clock pins, late and early as the check takes them.
proc clock_arrival {pin side} {
  if {$pin eq {} || $pin eq "NULL"} { return - }
  format %.1f [get_property $pin arrival_${side}_rise]
}

# The clock pin of the timing check at an endpoint, none at a port.
proc check_clock_pin {pin} {
  if {[$pin is_top_level_port]} { return {} }
  set found {}
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {setup hold recovery removal}} { set found [$edge from_pin] }
  }
  $edges finish
  return $found
}

proc read_end {end} {
  global side
  set start [get_property $end startpoint]
  set pin [$end pin]
  set clock [$end target_clk]
  lassign [path_cells $end $start] count masters launch_pin
  set capture_pin [check_clock_pin $pin]
  return [dict create slack [sta::time_sta_ui [$end slack]] start $start end $pin \
    group [expr {[$end is_path_delay] ? "path delay" : [get_name $clock]}] \
    clock [expr {$clock eq "NULL" ? "-" : [get_name $clock]}] \
    launch_pin $launch_pin capture_pin $capture_pin \
    count $count masters $masters]
}

# Clock arrivals are read after the search, since reading one frees the search's path ends.
proc with_clocks {found} {
  global side
  dict set found launch [clock_arrival [dict get $found launch_pin] $side]
  dict set found capture [clock_arrival [dict get $found capture_pin] [dict get {max min min max} $side]]
  return $found
}

proc worst_of {searches} {
  global side
  set worst {}
  foreach arguments $searches {
    foreach end [find_timing_paths {*}$arguments -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set found [read_end $end]
      if {$worst eq {} || [dict get $found slack] < [dict get $worst slack]} { set worst $found }
    }
  }
  if {$worst eq {}} { return {} }
  return [with_clocks $worst]
}

proc row {class found} {
  dict with found {
    return [list $class [format %.1f $slack] [get_full_name $start] [get_full_name $end] $clock $launch $capture \
      $count $masters]
  }
}

set rows {}
set report_file [file join $output paths_${mode}_${corner}_$check.rpt]
set reports [open $report_file w]
proc record {class searches {cut 0}} {
  global rows reports side
  set begun [clock seconds]
  set found [worst_of $searches]
  if {$found eq {}} {
    if {$cut} {
      lappend rows [list $class cut - - - - - - -]
      return
    }
    error "no $side path in class $class"
  }
  lappend rows [row $class $found]
  puts [format "%-22s %8.1f ps  %3d s" $class [dict get $found slack] [expr {[clock seconds] - $begun}]]
  puts $reports "CLASS $class"
  sta::redirect_string_begin
  report_checks -from [dict get $found start] -to [dict get $found end] -path_delay $side \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1
  puts $reports [sta::redirect_string_end]
}

# FUNCTIONAL CLASSES
if {$mode eq "func"} {
  set searches {}
  dict for {lane cells} $lane_registers {
    lappend searches [list -from $cells -to [data_pins $cells]]
  }
  record lane $searches

  set searches {}
  dict for {lane cells} $shift_inputs {
    set others {}
    dict for {other outputs} $shift_outputs { if {$other != $lane} { lappend others {*}$outputs } }
    lappend searches [list -from $cells -to [data_pins $others]]
  }
  record shifter_across_lanes $searches
  record shifter_amount [list [list -from $amounts -to [data_pins [join [dict values $shift_outputs]]]]]

  record sram_read [list [list -from $macro_cells -to [data_pins $flops]]]
  record sram_write [list [list -from $flops -to $macro_inputs]]
  record gate_enable [list [list -to $gate_enables]]
  record gate_enable_from_registers [list [list -from $flops -to $gate_enables]]
  record stream_in [list [list -from $stream_inputs]]
  record stream_in_to_registers [list [list -from $stream_inputs -to [data_pins $flops]]]
  record stream_out [list [list -to $stream_outputs]]
  record apb_in [list [list -from $apb_inputs]]
  record apb_out [list [list -to $apb_outputs]]

  # The SDC's own receiver lists, so that the class is exactly the bounded set. Their hold is cut.
  set cut [expr {$check eq "hold"}]
  record crossing_to_clk [list [list -from [get_clocks pclk] -to $core_receivers]] $cut
  record crossing_to_pclk [list [list -from [get_clocks clk] -to $apb_receivers]] $cut
  record reset_rst_n [list [list -from [get_ports rst_n]]] $cut
  record reset_preset_n [list [list -from [get_ports preset_n]]] $cut
}

# SHIFT CLASSES
if {$mode eq "shift"} {
  set clk_flops [all_registers -clock clk -edge_triggered -cells]
  set pclk_flops [all_registers -clock pclk -edge_triggered -cells]
  record shift_hop_clk [list [list -from $clk_flops -to [scan_pins $clk_flops]]]
  record shift_hop_pclk [list [list -from $pclk_flops -to [scan_pins $pclk_flops]]]
  record scan_in [list [list -from [get_ports {scan_in[*]}]]]
  record scan_out [list [list -to [get_ports {scan_out[*]}]]]
}

# WHOLE DESIGN
# The worst path of each path group, for comparison with the sign-off reports.
set groups {}
foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
  lappend groups [read_end $end]
}
foreach found $groups { lappend rows [row "group [dict get $found group]" [with_clocks $found]] }
close $reports

set file [file join $output paths_${mode}_${corner}_$check.tsv]
set channel [open $file w]
puts $channel [join {class slack_ps start end clock launch_clock_ps capture_clock_ps cells masters} \t]
foreach row $rows { puts $channel [join $row \t] }
close $channel
puts [format "Wrote %s: %d rows, worst %s slack %.1f ps, %d s" $file [llength $rows] $check \
  [sta::time_sta_ui [sta::worst_slack_cmd $side]] [expr {[clock seconds] - $started}]]
