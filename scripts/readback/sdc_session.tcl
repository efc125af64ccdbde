set corner $::env(CORNER)
set output $::env(OUTPUT)
set platform $::env(FLOW_HOME)/platforms/asap7

# INSTALL OUT OF REACH
# The hand-off constraints are read where the sign-off install can't be reached, as at the chip.
if {[info exists ::env(HIDDEN)] && [file exists $::env(HIDDEN)]} {
  error "$::env(HIDDEN) can be reached from this session"
}

# ONE CORNER
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# DESIGN
# The source constraints are timed on the database, as the sign-off command times them, so that the SRAMs are
# known as macros when the reference registers are chosen. The written ones are timed on the netlist.
if {[info exists ::env(DATABASE)]} {
  read_db $::env(DATABASE)
} else {
  read_verilog $::env(NETLIST)
  link_design pavia_efe
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
puts "SDC READ BEGIN $::env(SDC)"
read_sdc $::env(SDC)
puts "SDC READ END"
report_worst_slack -max
report_worst_slack -min

# CONSTRAINTS AS HELD
write_sdc -no_timestamp [file rootname $output].sdc
set in [open [file rootname $output].sdc]
set held [read $in]
close $in

set out [open $output w]
proc fact {args} {
  global out
  puts $out [join $args \t]
}
proc picoseconds {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}
proc user_time {value} {
  if {abs($value) > 1e20} { return inf }
  return [format %.2f $value]
}

# REFERENCE REGISTERS
# The clock's late and early arrival at each register that a port delay counts from.
foreach name [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]+\}\]} $held]] {
  regexp {\{([^\}]+)\}} $name -> pin
  set pin_object [get_pins $pin]
  fact reference $pin [user_time [get_property $pin_object arrival_max_rise]] \
    [user_time [get_property $pin_object arrival_min_rise]]
}

# SLACK BY PATH GROUP
foreach side {max min} {
  sta::find_timing_paths -path_delay $side -group_path_count 1
  foreach group [lsort [sta::path_group_names]] {
    set paths [sta::find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1]
    if {![llength $paths]} continue
    fact group $group $side [picoseconds [[lindex $paths 0] slack]]
  }
}

# SLACK AT EACH PORT
foreach port [get_ports *] {
  fact port [get_full_name $port] [user_time [get_property $port slack_max]] [user_time [get_property $port slack_min]]
}
close $out
puts "Facts of $::env(SDC) at $corner written to $output"
