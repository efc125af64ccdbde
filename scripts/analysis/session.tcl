proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set ::env(BUILD) [setting BUILD build/flow]
set ::env(THREADS) [setting THREADS 4]
set ::env(FLOW_HOME) [setting FLOW_HOME /opt/orfs/flow]
source flow/common.tcl

# CLOCK GATE VIEWS
# The kit's ICG views give the CLK->GCLK fall arc the condition (ENA) + (!ENA * SE). With SE held at 1 in shift
# mode, OpenSTA then disables the rising arc and the gated registers lose their clock, so the SEQ views are read
# from copies without that condition.
proc gate_views {file folder} {
  if {![string match *_SEQ_* [file tail $file]]} { return $file }
  set input [open $file]
  set text [read $input]
  close $input
  set pattern {(timing_type : combinational_fall;\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  if {![regsub -all $pattern $text {\1} text]} { error "no conditional clock gate arc in $file" }
  file mkdir $folder
  set copy [file join $folder [file tail $file]]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  return $copy
}

# TIMING SESSION
# One corner and one mode, with the view copies written under the output folder.
proc load_session {corner mode database parasitics folder} {
  set started [clock seconds]
  set views [setting GATE_VIEWS unconditional]
  foreach file [corner_libraries $corner] {
    if {$views eq "unconditional"} { set file [gate_views $file [file join $folder liberty]] }
    read_liberty $file
  }
  read_db $database
  read_spef $parasitics
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  # The constraints ask for clock arrivals, after which the timer keeps each net's reduced model and misses the
  # port loads set later. The parasitics are read again to clear them.
  read_spef $parasitics
  set_operating_conditions -analysis_type on_chip_variation
  puts [format "Loaded %s %s in %d s" $corner $mode [expr {[clock seconds] - $started}]]

  # The tree's dummy loads have no output net and a few macro outputs drive nothing, so only a driver with a
  # load counts as missing.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {[regexp -all {Found \d+} $annotation] != 2} {
    error "cannot read report_parasitic_annotation"
  }
  set missing {}
  foreach line [split $annotation \n] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { error "unannotated driver $name not found" }
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      if {[[$connected next] is_load]} { lappend missing $name; break }
    }
    $connected finish
  }
  if {[llength $missing]} {
    error "[llength $missing] driven nets have no parasitics in $parasitics, first [lindex $missing 0]"
  }
}
