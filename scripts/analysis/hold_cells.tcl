source scripts/analysis/session.tcl

proc fail {item message} {
  puts "FAIL $item: $message"
  exit 1
}

# INPUTS
# A netlist (.v) is read with the kit's LEFs instead of a database. The stage databases are the clock tree,
# global route, detailed route and ECO databases beside the input, and STAGES set empty leaves them out.
set input [expr {[info exists ::env(INPUT)] ? $::env(INPUT) : "$build/6_final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "[file rootname $input].spef"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/analysis/hold_cells/hold_cells.txt"}]
set listing "[file rootname $report].tsv"
file mkdir [file dirname $report]
if {[info exists ::env(STAGES)]} {
  set stages $::env(STAGES)
} else {
  set stages [lmap stage {4_2_cts 5_1_grt 5_2_route 5_3_eco} { file join [file dirname $input] $stage.odb }]
}
if {![file isfile $input]} {
  fail database "no database or netlist $input"
}
set started [clock seconds]

foreach file [corner_libraries FF] { read_liberty $file }
if {[file extension $input] eq ".v"} {
  set handle [open $input]
  set found [regexp -line {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} [read $handle] -> top]
  close $handle
  if {!$found} {
    fail database "no module in $input"
  }
  foreach file $lef_files { read_lef $file }
  if {[catch {read_verilog $input; link_design $top} message]} {
    fail database "cannot read $input: $message"
  }
} elseif {[catch {read_db $input} message]} {
  fail database "cannot read $input: $message"
}
set microns_per_dbu [expr {1.0 / [[block] getDbUnitsPerMicron]}]

# HOLD CELLS
# Hold repair names its buffers hold<N>. The kit's delay cells count whatever their name.
proc is_delay_cell {master} {
  return [regexp {^HB[0-9]+xp[0-9]+_|DLY} [$master getName]]
}

proc is_hold_cell {inst} {
  return [expr {[regexp {^hold[0-9]+$} [$inst getName]] || [is_delay_cell [$inst getMaster]]}]
}

proc output_net {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend outputs $iterm }
  }
  if {[llength $outputs] != 1} { return NULL }
  return [[lindex $outputs 0] getNet]
}

set cells {}
foreach inst [[block] getInsts] {
  if {![is_hold_cell $inst]} continue
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]] && ![is_delay_cell $master]} {
    fail master "[$inst getName] is a [$master getName], not a buffer or delay cell"
  }
  set outputs [llength [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]]
  if {$outputs != 1} {
    fail master "[$inst getName] ([$master getName]) has $outputs outputs"
  }
  lappend cells $inst
}
if {![llength $cells]} {
  fail none "no hold cell in $input"
}

# END PINS
# A chain is followed through further hold cells and through repair buffers and inverters, since none of them
# changes what the chain feeds. Every other input is an end: the SI pin of a scan flop is a scan end, any other
# data input of a cell or macro, or an output port, a functional end. A clock or scan enable pin, a chain that
# loops or feeds nothing, and an input port on the net cannot be classified.
proc passes_on {inst} {
  return [expr {[is_hold_cell $inst] || [regexp {^(BUF|INV)} [[$inst getMaster] getName]]}]
}

proc end_pins {cell} {
  set ends {}
  set pending [list $cell]
  set visited [dict create $cell 1]
  while {[llength $pending]} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [output_net $inst]
    if {$net eq "NULL"} {
      fail unclassified "[$inst getName] drives no net (chain of [$cell getName])"
    }
    set loads 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} {
        fail unclassified "the chain of [$cell getName] reaches input port [$bterm getName]"
      }
      lappend ends [list functional [$bterm getName] port]
      incr loads
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set load [$iterm getInst]
      set pin [$iterm getMTerm]
      set pin_name "[$load getName]/[$pin getName]"
      if {[passes_on $load]} {
        if {[dict exists $visited $load]} {
          fail unclassified "the chain of [$cell getName] loops through [$load getName]"
        }
        dict set visited $load 1
        lappend pending $load
      } elseif {[$pin getSigType] eq "CLOCK"} {
        fail unclassified "the chain of [$cell getName] reaches clock pin $pin_name"
      } elseif {[$pin getName] eq "SE"} {
        fail unclassified "the chain of [$cell getName] reaches scan enable pin $pin_name"
      } elseif {[$pin getName] eq "SI" && [[$load getMaster] isSequential]} {
        lappend ends [list scan $pin_name $load]
      } else {
        lappend ends [list functional $pin_name $load]
      }
    }
    if {!$loads} {
      fail unclassified "[$inst getName] has no load (chain of [$cell getName])"
    }
  }
  return $ends
}

# UNITS
# The unit of an end is its register's hierarchical prefix with generate indices folded. The decoder and the
# generators keep two levels, the crossings and reset synchronizers fold into one, and a macro is named by
# its wrapper.
proc unit_of {name {macro 0}} {
  set path [split [regsub {\$.*$} [string map {\\ {}} $name] {}] .]
  set parts [lrange $path 0 end-1]
  regsub -all {\[[0-9]+\]} $parts {[*]} parts
  regsub -all {_[0-9]+(?= |$)} $parts {_*} parts
  if {![llength $parts]} { return "top level" }
  set first [lindex $parts 0]
  if {$macro} { return [join $parts .] }
  if {[lsearch -glob $parts u_cdc_*] >= 0 || [lsearch -glob $parts u_rst_*] >= 0} { return "u_cdc_*/u_rst_*" }
  if {$first in {u_decoder g_gen[*]}} { return [join [lrange $parts 0 1] .] }
  return $first
}

proc end_unit {end} {
  lassign $end class name inst
  if {$inst eq "port"} { return ports }
  return [unit_of [$inst getName] [[$inst getMaster] isBlock]]
}

# CLASSES
set classes {scan "scan only" both "scan and functional" functional "functional only"}
set records [dict create]
foreach cell $cells {
  set ends [end_pins $cell]
  set scan [lsearch -all -inline -index 0 $ends scan]
  set functional [lsearch -all -inline -index 0 $ends functional]
  if {[llength $scan] && [llength $functional]} {
    set class both
  } elseif {[llength $scan]} {
    set class scan
  } else {
    set class functional
  }
  set master [$cell getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] * $microns_per_dbu * $microns_per_dbu}]
  set scan_units [lsort -unique [lmap end $scan { end_unit $end }]]
  dict set records [$cell getName] [dict create master [$master getName] area $area class $class \
    unit [join $scan_units ,] kind "scan hop" start - end - slack - stage - \
    ends [lmap end $ends { string map {\\ {}} [lindex $end 1] }] functional $functional]
}
puts "Hold cells classified: [dict size $records] ([expr {[clock seconds] - $started}] s)"

# TIMING INPUTS
# The parasitics and stage databases are checked before the stage comparison and the timing, which take minutes.
if {![file isfile $spef]} {
  fail spef "no parasitics $spef"
}
foreach stage $stages {
  if {![file isfile $stage]} {
    fail stage "no stage database $stage"
  }
}

# STAGES
# Each hold cell is given the first stage database that holds its name. A name that leaves one stage and comes
# back later could belong to another cell, so it stops the count.
set stage_names {}
set stage_counts [dict create]
set seen [dict create]
set previous [dict create]
foreach stage $stages {
  set name [file rootname [file tail $stage]]
  lappend stage_names $name
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $stage} message]} {
    fail stage "cannot read $stage: $message"
  }
  set present [dict create]
  foreach inst [[[$database getChip] getBlock] getInsts] {
    if {[is_hold_cell $inst]} { dict set present [$inst getName] 1 }
  }
  odb::dbDatabase_destroy $database
  set added 0
  foreach cell [dict keys $present] {
    if {[dict exists $previous $cell]} continue
    if {[dict exists $seen $cell]} {
      fail stage "$cell leaves a stage before $name and is back in it"
    }
    dict set seen $cell $name
    incr added
  }
  set removed [llength [lmap cell [dict keys $previous] { if {[dict exists $present $cell]} continue; set cell }]]
  dict set stage_counts $name [list [dict size $present] $added $removed]
  set previous $present
}
set final_stage [file rootname [file tail $input]]
set added [llength [lmap cell [dict keys $records] { if {[dict exists $previous $cell]} continue; set cell }]]
set removed [llength [lmap cell [dict keys $previous] { if {[dict exists $records $cell]} continue; set cell }]]
dict set stage_counts $final_stage [list [dict size $records] $added $removed]
dict for {cell record} $records {
  if {[dict exists $seen $cell] && ![dict exists $previous $cell]} {
    fail stage "$cell leaves a stage before $final_stage and is back in it"
  }
  dict set records $cell stage [expr {[dict exists $seen $cell] ? [dict get $seen $cell] : $final_stage}]
}

# PARASITICS AND CONSTRAINTS
# Only the FF corner is loaded, where hold binds.
if {[catch {read_spef $spef} message]} {
  fail spef "cannot read $spef: $message"
}

# The functional mode is timed. With scan_en held at 1 the kit's clock gate views drop the gated clocks (their
# CLK to GCLK arc carries a when condition), so shift mode would time no register behind a clock gate.
set ::clock_tree_built 1
if {[catch {read_sdc constraints/func.sdc} message]} {
  fail sdc "cannot read constraints/func.sdc: $message"
}

# KINDS OF PATH
# The worst FF hold path through the cell and its functional ends gives the startpoint, the end register and
# the kind. The shifters' outputs keep their names as the lanes' shifted and unshifted nets. The syndrome
# rows 0 to 2 take the decisions through the rotations, but also their own value without one.
proc through_shifter {path_end} {
  foreach pin [[$path_end path] pins] {
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} continue
    if {[regexp {\.u_lane\.(un)?shifted\[} [get_full_name $net]]} { return 1 }
  }
  set start [get_full_name [get_property $path_end startpoint]]
  set finish [get_full_name [get_property $path_end endpoint]]
  return [expr {[regexp {^u_decoder\.u_syndrome\.syndrome\[([0-9]+)\]} $finish -> bit] && $bit < 96 &&
                ![string match u_decoder.u_syndrome.* $start]}]
}

proc pin_cell {pin} {
  return [sta::sta_to_db_inst [$pin instance]]
}

proc path_kind {path_end} {
  set start [get_property $path_end startpoint]
  set finish [get_property $path_end endpoint]
  if {[$start is_top_level_port]} { return "from input port" }
  set start_cell [pin_cell $start]
  if {[[$start_cell getMaster] isBlock]} { return "from SRAM" }
  if {[regexp {(^|\.)u_(cdc|rst)_} [$start_cell getName]]} { return "from crossing" }
  if {![[$start_cell getMaster] isSequential]} {
    fail kind "startpoint [get_full_name $start] is neither a port, a macro nor a register"
  }
  if {[through_shifter $path_end]} { return "through shifter" }
  if {[$finish is_top_level_port]} { return "to output port" }
  set finish_cell [pin_cell $finish]
  if {[[$finish_cell getMaster] isBlock]} { return "to SRAM" }
  if {[[$finish_cell getMaster] isSequential]} { return "flop to flop" }
  fail kind "endpoint [get_full_name $finish] is neither a port, a macro nor a register"
}

proc end_object {end} {
  lassign $end class name inst
  if {$inst eq "port"} { return [get_ports $name] }
  return [get_pins $name]
}

set kinds {"from input port" "from SRAM" "from crossing" "through shifter" "to SRAM" "to output port" "flop to flop"}
set timed 0
dict for {cell record} $records {
  set functional [dict get $record functional]
  if {![llength $functional]} continue
  set output [lindex [lmap iterm [[[block] findInst $cell] getITerms] {
    if {![$iterm isOutputSignal]} continue; [$iterm getMTerm] getName }] 0]
  set through [lmap end $functional { end_object $end }]
  set paths [find_timing_paths -path_delay min -through [get_pins $cell/$output] -through $through \
    -group_path_count 1]
  if {![llength $paths]} {
    fail timing "no constrained hold path through $cell to its functional ends"
  }
  set worst [lindex [lsort -real -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0]
  set finish [get_property $worst endpoint]
  if {[$finish is_top_level_port]} {
    set unit ports
  } else {
    set finish_cell [pin_cell $finish]
    set unit [unit_of [$finish_cell getName] [[$finish_cell getMaster] isBlock]]
  }
  dict set records $cell unit $unit
  dict set records $cell kind [path_kind $worst]
  dict set records $cell start [get_full_name [get_property $worst startpoint]]
  dict set records $cell end [get_full_name $finish]
  dict set records $cell slack [format %.1f [get_property $worst slack]]
  incr timed
}
puts "Hold paths timed at FF: $timed ([expr {[clock seconds] - $started}] s)"

# LISTING
set out [open $listing w]
puts $out [join {cell master area_um2 class unit kind startpoint endpoint slack_ps stage end_pins} \t]
dict for {cell record} $records {
  dict with record {
    puts $out [join [list $cell $master [format %.5f $area] $class $unit $kind $start $end $slack $stage \
      [join $ends ,]] \t]
  }
}
close $out

# TABLES
proc table {header rows} {
  set widths [lmap column $header { string length $column }]
  foreach row $rows {
    set widths [lmap width $widths value $row { expr {max($width, [string length $value])} }]
  }
  set lines {}
  foreach row [concat [list $header] $rows] {
    set fields {}
    foreach width $widths value $row {
      lappend fields [format [expr {[llength $fields] ? "%${width}s" : "%-${width}s"}] $value]
    }
    lappend lines [join $fields "  "]
  }
  return [join $lines \n]
}

proc median {values} {
  if {![llength $values]} { return - }
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set middle [expr {$count / 2}]
  if {$count % 2} { return [format %.1f [lindex $sorted $middle]] }
  return [format %.1f [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]]
}

set count [dict create scan 0 both 0 functional 0]
set area [dict create scan 0.0 both 0.0 functional 0.0]
dict for {cell record} $records {
  set class [dict get $record class]
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + [dict get $record area]}]
}
set rows {}
foreach {class label} $classes {
  lappend rows [list $label [dict get $count $class] [format %.2f [dict get $area $class]]]
}
lappend rows [list total [dict size $records] [format %.2f [tcl::mathop::+ {*}[dict values $area]]]]
set text "Database: $input\nParasitics: $spef (FF corner, constraints/func.sdc)\n\n"
append text "Hold cells by class of end pins\n[table {class cells {area um2}} $rows]\n\n"

proc count_of {records args} {
  set found 0
  dict for {cell record} $records {
    set match 1
    foreach {key value} $args {
      if {$key eq "functional"} {
        if {[dict get $record class] eq "scan"} { set match 0 }
      } elseif {[dict get $record $key] ne $value} {
        set match 0
      }
    }
    incr found $match
  }
  return $found
}

proc add_total {rows} {
  set row [list total]
  for {set index 1} {$index < [llength [lindex $rows 0]]} {incr index} {
    lappend row [tcl::mathop::+ {*}[lmap line $rows { lindex $line $index }]]
  }
  return [concat $rows [list $row]]
}

set rows {}
foreach stage [concat $stage_names [list $final_stage]] {
  set row [concat [list $stage] [dict get $stage_counts $stage]]
  foreach {class label} $classes {
    lappend row [count_of $records stage $stage class $class]
  }
  lappend row [count_of $records stage $stage]
  lappend rows $row
}
append text "Hold cells in each stage database, and those of the final database by the first stage that holds them\n"
append text "[table {stage held new removed {scan only} both functional total} $rows]\n\n"

set units [lsort -unique [lmap {cell record} $records {
  if {[dict get $record class] eq "scan"} continue; dict get $record unit }]]
set rows {}
foreach unit $units {
  set row [list $unit]
  foreach kind $kinds {
    lappend row [count_of $records functional 1 unit $unit kind $kind]
  }
  lappend row [count_of $records functional 1 unit $unit]
  lappend rows $row
}
append text "Functional hold cells (functional only and both) by unit of the end register and kind of path\n"
append text "[table [concat unit $kinds total] [add_total $rows]]\n\n"

set rows {}
foreach kind $kinds {
  set row [list $kind]
  foreach stage [concat $stage_names [list $final_stage]] {
    lappend row [count_of $records functional 1 kind $kind stage $stage]
  }
  lappend row [count_of $records functional 1 kind $kind]
  lappend rows $row
}
set rows [add_total $rows]
set index 0
foreach kind [concat $kinds total] {
  set slacks [lmap {cell record} $records {
    if {[dict get $record class] eq "scan" || ($kind ne "total" && [dict get $record kind] ne $kind)} continue
    dict get $record slack }]
  lset rows $index end+1 [median $slacks]
  incr index
}
append text "Functional hold cells by kind of path and first stage, with the median FF hold slack of their paths\n"
append text "[table [concat kind $stage_names [list $final_stage total {median slack ps}]] $rows]\n"

set out [open $report w]
puts -nonewline $out $text
close $out
puts $text
puts "Listing: $listing"
puts "Hold cells: [dict size $records], $timed timed, [expr {[clock seconds] - $started}] s"
