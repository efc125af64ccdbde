source scripts/analysis/session.tcl

# SESSION
set corner [setting CORNER SS]
set mode [setting MODE func]
set database [setting DATABASE $build/6_final.odb]
set parasitics [setting SPEF build/signoff_full/parasitics/$corner.spef]
set output [setting OUTPUT build/analysis/clock]
file mkdir $output
set started [clock seconds]
load_session $corner $mode $database $parasitics $output

# CLOCK PATHS
# Each clock pin's path is kept as the list of its cells' input pins from the root down, the clk port first.
proc driver_of {pin} {
  set found {}
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_driver]} { lappend found $other }
  }
  $connected finish
  if {[llength $found] != 1} {
    error "[sta::get_full_name $pin] has [llength $found] drivers"
  }
  return [lindex $found 0]
}

proc clock_input {output} {
  set inst [$output instance]
  set master [[$inst liberty_cell] name]
  if {[string match ICG* $master]} {
    set wanted CLK
  } elseif {[string match BUF* $master]} {
    set wanted A
  } else {
    error "unexpected cell $master ([sta::get_full_name $inst]) on the clock path"
  }
  set pins [$inst pin_iterator]
  set found {}
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin port_name] eq $wanted} { set found $pin }
  }
  $pins finish
  if {$found eq {}} { error "[sta::get_full_name $inst] has no pin $wanted" }
  return $found
}

array set chain {}
proc path_to {pin} {
  global chain
  if {[info exists chain($pin)]} { return $chain($pin) }
  set driver [driver_of $pin]
  if {[$driver is_top_level_port]} {
    if {[sta::get_full_name $driver] ne "clk"} {
      error "[sta::get_full_name $pin] is clocked from port [sta::get_full_name $driver]"
    }
    set chain($pin) [list $driver]
  } else {
    set chain($pin) [concat [path_to [clock_input $driver]] [list [clock_input $driver]]]
  }
  return $chain($pin)
}

array set arrival {}
proc arrival {pin side} {
  global arrival
  if {![info exists arrival($pin,$side)]} {
    set value [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      error "no $side arrival at [sta::get_full_name $pin]"
    }
    set arrival($pin,$side) $value
  }
  return $arrival($pin,$side)
}

proc cell_name {pin} { sta::get_full_name [$pin instance] }
proc master_name {pin} { [[$pin instance] liberty_cell] name }

# CLOCK PINS
set registers {}
set macros {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  lappend registers $pin
}
foreach inst [macro_instances] {
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lappend macros [sta::find_pin [$iterm getName]]
  }
}
set gates {}
set other_gates 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~ICG*"] -filter "lib_pin_name==CLK"] {
  if {"clk" in [lmap clock [get_property $pin clocks] { get_name $clock }]} {
    lappend gates $pin
  } else {
    incr other_gates
  }
}
if {![llength $registers] || ![llength $gates]} {
  error "[llength $registers] clk registers and [llength $gates] clock gates found"
}
puts "Clock pins on clk: [llength $registers] registers, [llength $macros] SRAM pins, [llength $gates] clock gates"
puts "Clock gates on other clocks: $other_gates"

# GATE TREE
# Cells on the way from the port to any clock gate. Below the last of them a register's path is its own branch.
array set gate_tree {}
foreach gate $gates {
  foreach input [path_to $gate] { set gate_tree([cell_name $input]) 1 }
}

# DECOMPOSITION
# Each stage is a cell with its output net, timed from the cell's input to the next cell's input. a is the root
# and the tree down to the gate or the branch point, b the gate with the buffers below it (for the ungated
# tree, the register tree's own buffers), c the tree stage's delay buffers and the gate delay buffers, d the
# last buffer with its leaf net.
proc decompose {pin side} {
  global gate_tree
  set inputs [concat [path_to $pin] [list $pin]]
  set parts [dict create a 0.0 b 0.0 c_tree 0.0 c_gate 0.0 d 0.0]
  set gate {}
  set below 0
  set last [expr {[llength $inputs] - 2}]
  for {set index 0} {$index <= $last} {incr index} {
    set input [lindex $inputs $index]
    set delay [expr {[arrival [lindex $inputs $index+1] $side] - [arrival $input $side]}]
    if {$index == 0} {
      set name clk
      set master port
    } else {
      set name [cell_name $input]
      set master [master_name $input]
    }
    if {[string match ICG* $master]} {
      if {$gate ne {}} { error "[sta::get_full_name $pin] is behind two clock gates, $gate and $name" }
      set gate $name
      set below 1
    } elseif {$index > 0 && ![info exists gate_tree($name)]} {
      set below 1
    }
    if {$index == $last && $index > 0} {
      set part d
    } elseif {[string match delaybuf_* $name]} {
      set part c_tree
    } elseif {[string match clkbuf_gate_delay_* $name]} {
      set part c_gate
    } elseif {$below} {
      set part b
    } else {
      set part a
    }
    dict set parts $part [expr {[dict get $parts $part] + $delay}]
  }
  set total [arrival $pin $side]
  set sum [tcl::mathop::+ {*}[dict values $parts]]
  if {abs($sum - $total) > 0.01} {
    error [format "%s: stages add to %.3f ps, arrival %.3f ps" [sta::get_full_name $pin] $sum $total]
  }
  set leaf_output [driver_of $pin]
  dict set parts wire [expr {$total - [arrival $leaf_output $side]}]
  return [list $gate $total $parts]
}

# REPORT
set file [file join $output clock_$corner.tsv]
set channel [open $file w]
set columns {pin kind branch cells leaf}
foreach side {late early} {
  foreach field {arrival a b c_tree c_gate d wire} { lappend columns ${field}_$side }
}
puts $channel [join $columns \t]
set counts [dict create]
foreach {kind pins} [list register $registers macro $macros] {
  foreach pin $pins {
    set fields {}
    foreach side {max min} {
      lassign [decompose $pin $side] gate total parts
      lappend fields [format %.3f $total]
      foreach part {a b c_tree c_gate d wire} { lappend fields [format %.3f [dict get $parts $part]] }
    }
    set branch [expr {$gate eq {} ? "ungated" : $gate}]
    dict incr counts "$kind $branch"
    set leaf [cell_name [clock_input [driver_of $pin]]]
    puts $channel [join [concat [list [sta::get_full_name $pin] $kind $branch [llength [path_to $pin]] $leaf] $fields] \t]
  }
}
close $channel

# STREAM PORT REGISTERS
# The clock pin at the far end of each stream port's worst path, as the clock report takes them. An input can
# end on a clock gate's enable, so the gates are listed with their kind.
proc clock_pin_of {inst} {
  set pins [get_pins -of_objects $inst -filter "is_clock==1"]
  if {![llength $pins]} { error "[get_full_name $inst] has no clock pin" }
  return [lindex $pins 0]
}

set stream_inputs [get_ports {cap_tready res_tready load_tdata[*] load_tvalid load_tlast}]
set stream_outputs [get_ports {cap_tdata[*] cap_tvalid cap_tlast res_tdata[*] res_tvalid load_tready}]
set port_file [file join $output clock_ports_$corner.tsv]
set channel [open $port_file w]
puts $channel [join {side pin kind arrival_late arrival_early} \t]
foreach {side direction ports} [list in -from $stream_inputs out -to $stream_outputs] {
  set found [dict create]
  foreach path [find_timing_paths $direction $ports -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {$side eq "in"} {
      set inst [get_cells -of_objects [$path pin]]
    } else {
      set inst [get_cells -of_objects [get_property $path startpoint]]
    }
    dict set found [get_full_name [clock_pin_of $inst]] [get_property $inst ref_name]
  }
  if {![dict size $found]} { error "no register found at the stream ports ($side)" }
  dict for {name master} $found {
    set pin [sta::find_pin $name]
    set kind [expr {[string match ICG* $master] ? "gate" : "register"}]
    puts $channel [join [list $side $name $kind [format %.3f [arrival $pin max]] [format %.3f [arrival $pin min]]] \t]
  }
}
close $channel

set gated 0
dict for {key count} $counts {
  lassign $key kind branch
  if {$kind eq "register" && $branch ne "ungated"} { incr gated }
}
if {$gated != [llength $gates]} {
  puts "Clock gates without registers: [expr {[llength $gates] - $gated}]"
}
puts [format "Wrote %s: %d gated branches, %d ungated registers, %d s" $file $gated \
  [expr {[dict exists $counts "register ungated"] ? [dict get $counts "register ungated"] : 0}] \
  [expr {[clock seconds] - $started}]]
