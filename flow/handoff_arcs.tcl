# BLOCK ARCS
# Measures every arc of the timing model on the block as the session holds it: one corner, the final netlist,
# its parasitics and the view constraints, whose derates (5% early and late, 10% on the SRAMs) stay in place, so
# that each figure carries the block's own on-chip variation. The grid (clock-slew index, clock ports, inputs
# with check arcs and each output's load index) comes from the skeleton model by scripts/handoff/liberty_pair.py.
# Written rows, tab separated:
#   slew    the clock-slew index
#   supply  NAME power|ground              from the database's supply ports
#   tree    CLOCK_PORT EDGE min|max PS      insertion delay to the registers at the ideal clock port
#   check   PORT setup|hold DATA_EDGE CLOCK_PORT CLOCK_EDGE SLEW_INDEX PS
#   output  PORT EDGE early|late SLEW_INDEX LOAD_INDEX ARRIVAL_PS TRANSITION_PS
#   end     the last row, written only when every measurement was made
# A check requirement is the one that write_timing_model computes, with the derates in: for setup the data delay
# from the port minus the capture clock's early insertion plus the register's setup time, for hold the capture
# clock's late insertion minus the data delay plus the hold time, the largest over the registers reached.
# Uncertainty is left to the chip's constraints, as in the skeleton.

proc arc_ps {seconds} {
  return [format %.4f [sta::time_sta_ui $seconds]]
}

proc arc_number {value what} {
  if {![string is double -strict $value] || abs($value) > 1e6} { error "handoff arcs: no $what (read $value)" }
  return [format %.4f $value]
}

proc write_block_arcs {skeleton output reload} {
  set grid [exec python3 scripts/handoff/liberty_pair.py grid $skeleton]
  set slews {}
  set clock_ports {}
  set check_ports {}
  set outputs {}
  foreach line [split $grid \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      slew { set slews [lindex $fields 1] }
      clock { lappend clock_ports [lindex $fields 1] }
      check { lappend check_ports [lindex $fields 1] }
      output { lappend outputs [lindex $fields 1] [lindex $fields 2] [lindex $fields 3] }
      default { error "handoff arcs: unparsed grid line $line" }
    }
  }
  if {![llength $slews] || ![llength $clock_ports] || ![llength $outputs]} { error "handoff arcs: empty grid" }

  set out [open $output.part w]
  puts $out "slew\t$slews"
  foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type eq "POWER"} { puts $out "supply\t[$bterm getName]\tpower" }
    if {$type eq "GROUND"} { puts $out "supply\t[$bterm getName]\tground" }
  }

  # Clocks of the clock ports, and the register clock pins that each one reaches.
  set clock_of {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { dict set clock_of [get_full_name $source] $clock }
  }
  set sinks {}
  foreach pin [get_pins -hierarchical -filter "is_register_clock==1" *] {
    foreach clock [get_property $pin clocks] { dict lappend sinks [get_name $clock] $pin }
  }
  foreach port $clock_ports {
    if {![dict exists $clock_of $port]} { error "handoff arcs: clock port $port has no clock" }
    if {![dict exists $sinks [get_name [dict get $clock_of $port]]]} { error "handoff arcs: $port reaches no register" }
  }

  set started [clock seconds]
  set load_count [llength [lindex $outputs 2]]
  for {set j 0} {$j < $load_count} {incr j} {
    # The output loads of this index point. The parasitics are loaded again (the script in reload), since the
    # timer keeps each net's reduced model from the first delay calculation and would miss a load set after it.
    foreach {port clock loads} $outputs {
      if {[llength $loads] != $load_count} { error "handoff arcs: $port has [llength $loads] load points" }
      set_load [lindex $loads $j] [get_ports $port]
    }
    uplevel #0 $reload

    for {set i 0} {$i < [llength $slews]} {incr i} {
      set_input_transition [lindex $slews $i] [get_ports $clock_ports]

      if {$j == 0} {
        # CLOCK TREE PATHS, at the ideal clock port only: the model's arcs are scalar.
        if {$i == 0} {
          foreach port $clock_ports {
            set clock [dict get $clock_of $port]
            set fall_edge [expr {[get_property $clock period] / 2.0}]
            foreach {edge offset} [list rise 0 fall $fall_edge] {
              set early ""
              set late ""
              foreach pin [dict get $sinks [get_name $clock]] {
                set a [get_property $pin arrival_min_$edge]
                set b [get_property $pin arrival_max_$edge]
                if {![string is double -strict $a] || ![string is double -strict $b]} continue
                if {$early eq "" || $a < $early} { set early $a }
                if {$late eq "" || $b > $late} { set late $b }
              }
              puts $out "tree\t$port\t$edge\tmin\t[arc_number [expr {$early - $offset}] "early $edge insertion of $port"]"
              puts $out "tree\t$port\t$edge\tmax\t[arc_number [expr {$late - $offset}] "late $edge insertion of $port"]"
            }
          }
        }

        # CHECKS
        foreach port $check_ports {
          foreach {role side} {setup max hold min} {
            foreach edge {rise fall} {
              set worst {}
              foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
                             -group_path_count 1000000 -endpoint_path_count 1] {
                if {[$end is_unconstrained]} continue
                set target [$end target_clk]
                if {$target eq "NULL"} continue
                set clock_edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
                set path [$end path]
                set data [expr {[$path arrival] - [[$path start_path] arrival]}]
                set clock_delay [$end target_clk_delay]
                if {$role eq "setup"} {
                  set margin [expr {$data - $clock_delay + [$end margin]}]
                } else {
                  set margin [expr {$clock_delay - $data + [$end margin]}]
                }
                set key [list [get_name $target] $clock_edge]
                if {![dict exists $worst $key] || $margin > [dict get $worst $key]} { dict set worst $key $margin }
              }
              dict for {key margin} $worst {
                lassign $key clock_name clock_edge
                set clock_port [get_full_name [lindex [get_property [get_clocks $clock_name] sources] 0]]
                puts $out [join [list check $port $role $edge $clock_port $clock_edge $i [arc_ps $margin]] \t]
              }
            }
          }
        }
      }

      # CLOCK TO OUTPUT
      # The arrival at the port counts from the launching clock's rising edge at the ideal clock port.
      foreach {port clock loads} $outputs {
        set object [sta::get_port_pin [get_ports $port]]
        foreach edge {rise fall} {
          set late [get_property $object arrival_max_$edge]
          set early [get_property $object arrival_min_$edge]
          set late_slew [get_property $object slew_max_$edge]
          set early_slew [get_property $object slew_min_$edge]
          puts $out [join [list output $port $edge late $i $j [arc_number $late "late $edge arrival at $port"] \
                             [arc_number $late_slew "late $edge transition at $port"]] \t]
          puts $out [join [list output $port $edge early $i $j [arc_number $early "early $edge arrival at $port"] \
                             [arc_number $early_slew "early $edge transition at $port"]] \t]
        }
      }
    }
    puts "Arcs at load point $j measured after [expr {[clock seconds] - $started}] s"
  }
  puts $out "end"
  close $out
  file rename -force $output.part $output
}
