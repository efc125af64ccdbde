# Routed cells of a database by the name that each stage gives its cells, for the specification's Size
# section. Tie cells are a class by their kind; taps, fill cells and macros are counted apart. A cell whose name fits no class, or a class that is
# empty in a database that should hold it, fails the count.
source scripts/analysis/session.tcl

proc fail {item message} {
  puts "FAIL $item: $message"
  exit 1
}

set input [setting INPUT $build/6_final.odb]
set report [setting REPORT build/analysis/cell_kinds/cell_kinds.txt]
file mkdir [file dirname $report]
if {![file isfile $input]} { fail database "no database or netlist $input" }
if {[file extension $input] eq ".v"} {
  set handle [open $input]
  set found [regexp -line {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} [read $handle] -> top]
  close $handle
  if {!$found} { fail database "no module in $input" }
  foreach file [corner_libraries FF] { read_liberty $file }
  foreach file $lef_files { read_lef $file }
  if {[catch {read_verilog $input; link_design $top} message]} { fail database "cannot read $input: $message" }
} elseif {[catch {read_db $input} message]} {
  fail database "cannot read $input: $message"
}

# Class of each name, first match wins. Synthesis names its cells _N_ or by the register or net they come from
# (with a $ or a hierarchy dot); the flow's stages name theirs by a prefix and a number, and the clock tree stage
# names a clone of a synthesized clock gate after the gate with _clone_ and a number.
set classes {
  logic   {logic from synthesis and scan}      {^_[0-9]+_$|[$.]}
  gates   {clock gates cloned at the tree}     {^_[0-9]+__clone_[0-9]+$}
  hold    {hold buffers}                       {^hold[0-9]+$}
  repair  {repair buffers (placement to ECO)}  {^((place|wire|eco|load_slew|rebuffer|split|gain|max_cap|max_length)[0-9]+|eco_wire_buffer_[0-9]+)$}
  clock   {clock tree buffers and loads}       {^(clkbuf_|delaybuf_|clkload[0-9]+$)}
  ports   {port and scan enable buffers}       {^(input[0-9]+|output[0-9]+|scan_[a-z0-9_]+_buffer[0-9_]*)$}
  ties    {tie cells}                          {}
}
set counts [dict create]
foreach {key title pattern} $classes { dict set counts $key 0 }
set apart [dict create taps_and_fill 0 macros 0]
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} { dict incr apart macros; continue }
  if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} { dict incr counts ties; continue }
  if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    dict incr apart taps_and_fill; continue
  }
  set class ""
  foreach {key title pattern} $classes {
    if {$pattern ne "" && [regexp $pattern $name]} { set class $key; break }
  }
  if {$class eq ""} { lappend unknown "$name ([$master getName])"; continue }
  dict incr counts $class
}
if {[llength $unknown]} {
  fail unclassified "[llength $unknown] cells fit no class, first [lindex $unknown 0]"
}
set total 0
set text "Database: $input\n\nRouted cells by class of name\n"
foreach {key title pattern} $classes {
  append text [format "%-36s %8d\n" $title [dict get $counts $key]]
  incr total [dict get $counts $key]
}
append text [format "%-36s %8d\n" total $total]
append text [format "\nNot counted: %d taps and fill cells, %d macros\n" \
  [dict get $apart taps_and_fill] [dict get $apart macros]]
if {[dict get $counts logic] == 0} { fail logic "no synthesized cell in $input" }
set channel [open $report w]
puts -nonewline $channel $text
close $channel
puts -nonewline $text
