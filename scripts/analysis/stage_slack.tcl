# SETTINGS
source scripts/analysis/session.tcl
set ::clock_tree_built 1
set input [setting INPUT $build/5_2_route.odb]
set parasitics [setting PARASITICS spef]
set spef [setting SPEF [file rootname $input].spef]
set corner [setting CORNER FF]
set mode [setting MODE func]
set check [setting CHECK [expr {$corner eq "SS" ? "setup" : "hold"}]]
set stage [file rootname [file tail $input]]
set output [setting SLACK build/analysis/parasitics/slack/${stage}_${parasitics}_${corner}_${mode}_${check}.tsv]
if {$corner ni {SS TT FF}} { error "CORNER must be SS, TT or FF, not $corner" }
if {$mode ni {func shift}} { error "MODE must be func or shift, not $mode" }
if {$check ni {setup hold}} { error "CHECK must be setup or hold, not $check" }
if {$parasitics ni {spef global_routing placement}} {
  error "PARASITICS must be spef, global_routing or placement, not $parasitics"
}
foreach file [list $input constraints/$mode.sdc] {
  if {![file exists $file]} { error "missing $file" }
}
if {$parasitics eq "spef" && ![file exists $spef]} { error "missing $spef" }
file mkdir [file dirname $output]

# DESIGN
# One corner alone is loaded, so the port budgets of the constraints take their reference register at this
# corner. The constraints are read after the parasitics, as at sign-off, so that each port delay's reference
# register is picked on this session's wires. (The flow's own stage sessions read them before; that order is
# kept in the flow until its next layout release.) The parasitics are set again after the constraints, so that
# no reduced net model from before the port loads stays in use.
set started [clock seconds]
foreach file [corner_libraries $corner] { read_liberty $file }
read_db $input
set_parasitic_estimates

# PARASITICS
proc load_parasitics {} {
  global parasitics spef input
  if {$parasitics eq "spef"} {
    read_spef $spef
  } elseif {$parasitics eq "global_routing"} {
    set guided 0
    foreach net [[block] getNets] {
      if {[llength [$net getGuides]]} { incr guided }
    }
    if {!$guided} { error "$input holds no route guides, so it can't be estimated from global routing" }
    puts "Nets with route guides: $guided"
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
load_parasitics
read_sdc constraints/$mode.sdc
load_parasitics
set loaded [clock seconds]

# ENDPOINTS
# Paths are read out completely before any other timing query, since a later report deletes them.
set min_max [expr {$check eq "setup" ? "max" : "min"}]
report_worst_slack -$min_max -digits 2
set paths [find_timing_paths -path_delay $min_max -group_path_count 10000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint]
set rows {}
foreach path_end $paths {
  set path [$path_end path]
  set start [[$path start_path] pin]
  set start_name [get_full_name $start]
  set instances {}
  set nets {}
  set launch ""
  set in_data 1
  foreach pin [$path pins] {
    if {!$in_data} {
      set launch $pin
      break
    }
    if {![$pin is_top_level_port]} { lappend instances [get_full_name [$pin instance]] }
    set net [$pin net]
    if {$net ne "NULL"} { lappend nets [get_full_name $net] }
    if {$pin eq $start} { set in_data 0 }
  }
  set clock [$path_end target_clk]
  set clock_name [expr {$clock eq "NULL" ? "none" : [get_full_name $clock]}]
  lappend rows [list [get_full_name [$path_end pin]] $clock_name \
    [sta::time_sta_ui [$path_end slack]] [sta::time_sta_ui [$path_end data_arrival_time]] \
    [sta::time_sta_ui [$path_end data_required_time]] [sta::time_sta_ui [$path_end target_clk_delay]] \
    [sta::time_sta_ui [$path_end margin]] $start_name $launch [lsort -unique $instances] [lsort -unique $nets]]
}
set path_count [llength $paths]
unset paths

# LAUNCH CLOCK
# The launch latency is the arrival at the register's clock pin on the check's own side: late for setup,
# early for hold. A path that starts at a port has none.
set channel [open $output w]
puts $channel [join {endpoint clock slack arrival required capture_latency check_margin launch_latency startpoint \
  instances nets} \t]
foreach row $rows {
  lassign $row endpoint clock slack arrival required capture margin start_name launch instances nets
  set latency ""
  if {$launch ne "" && [$launch is_load]} {
    set latency [get_property $launch arrival_${min_max}_rise]
  }
  puts $channel [join [list $endpoint $clock $slack $arrival $required $capture $margin $latency $start_name \
    [join $instances " "] [join $nets " "]] \t]
}
close $channel

# CELLS
if {[info exists ::env(CELLS)] && $::env(CELLS) ne ""} {
  set channel [open $::env(CELLS) w]
  foreach inst [[block] getInsts] {
    lassign [$inst getLocation] x y
    puts $channel "[$inst getName]\t[[$inst getMaster] getName]\t$x\t$y"
  }
  close $channel
}

set finished [clock seconds]
puts [format "Endpoints: %d, %s %s %s %s on %s, load %d s, paths %d s, written to %s" $path_count $stage $mode \
  $corner $check $parasitics [expr {$loaded - $started}] [expr {$finished - $loaded}] $output]
if {!$path_count} { error "no timed endpoint in $input" }
