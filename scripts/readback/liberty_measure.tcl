# PORT TIMING
# Inputs give the latest and earliest port arrival that still meets setup and hold, measured from the clock
# port's edge, so the result does not depend on the reference pin that the constraints pick for the input delay
# (a register near the mean latency in the netlist, the clock port itself on the model). Outputs give the data
# arrival, which already counts from the clock port.
proc ps {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

proc port_ends {option port side} {
  return [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
}

proc clock_name {path_end} {
  set clock [get_property $path_end startpoint_clock]
  if {$clock eq "" || $clock eq "NULL"} { return - }
  return [get_name $clock]
}

proc write_port_timing {file_name} {
  set out [open $file_name w]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    puts $out [join [list port $name $direction] \t]
    if {$name in $clock_ports} {
      puts $out [join [list timing $name clock - -] \t]
      continue
    }
    set found 0

    if {$direction eq "input"} {
      foreach {quantity side sign} {setup max 1 hold min -1} {
        set worst ""
        foreach end [port_ends -from $port $side] {
          set start [[[$end path] start_path] arrival]
          set limit [expr {$start + $sign * [$end slack]}]
          if {$worst eq "" || $sign * $limit < $sign * $worst} {
            set worst $limit
            set clock [clock_name $end]
          }
        }
        if {$worst ne ""} {
          puts $out [join [list timing $name $quantity [ps $worst] $clock] \t]
          incr found
        }
      }
    }

    if {$direction eq "output"} {
      foreach {quantity side sign} {clock_to_output_max max 1 clock_to_output_min min -1} {
        set worst ""
        foreach end [port_ends -to $port $side] {
          set arrival [$end data_arrival_time]
          if {$worst eq "" || $sign * $arrival > $sign * $worst} {
            set worst $arrival
            set clock [clock_name $end]
          }
        }
        if {$worst ne ""} {
          puts $out [join [list timing $name $quantity [ps $worst] $clock] \t]
          incr found
        }
      }
    }

    if {!$found} { puts $out [join [list timing $name none - -] \t] }
  }
  close $out
}
