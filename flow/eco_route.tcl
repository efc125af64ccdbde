# INCREMENTAL DETAILED ROUTE WITH RECOVERY
# An incremental route can stop on a pin without an access point (DRT-1231), on a net that kept its wires. The
# pin's net and every signal net on the cells around it then lose their wires, and the route runs again at the
# session's thread count. The reach grows with each pass. Only after the last pass, or after a pass that ends with
# markers left, is every signal wire removed and the whole block routed again on the same guides, which takes as
# long as the first detailed route. A replay of the first ECO round ended its first recovery pass with 470 markers.
proc route_with_recovery {drc_report {passes 3}} {
  set reaches {1.0 3.0 6.0}
  for {set pass 0} {$pass <= $passes} {incr pass} {
    set start [clock seconds]
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    set log [utl::teeStringEnd]
    set elapsed [expr {[clock seconds] - $start}]
    if {!$failed} {
      set markers [route_markers $log]
      puts "ECO route: pass $pass routed in $elapsed s with $markers markers left"
      if {!$markers} { return $pass }
      break
    }

    set pins [lsort -unique [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {set pin}]]
    puts "ECO route: pass $pass stopped after $elapsed s ($message), pins without access: [llength $pins]"
    if {![llength $pins]} {
      error "ECO detailed route stopped on something other than pin access: $message"
    }
    if {$pass == $passes} break

    release_wires_around $pins [lindex $reaches $pass] [expr {$pass + 1}]
  }

  puts "ECO route: whole-block route as the last step"
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  set start [clock seconds]
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "ECO whole-block route stopped: $message"
  }
  set markers [route_markers $log]
  puts "ECO route: whole-block route in [expr {[clock seconds] - $start}] s with $markers markers left"
  if {$markers} {
    error "ECO whole-block route left $markers markers"
  }
  return [expr {$passes + 1}]
}

# The router's last count of markers in a captured log. A log without one fails.
proc route_markers {log} {
  set counts [regexp -all -inline {Number of violations = (\d+)} $log]
  if {![llength $counts]} {
    error "ECO route: no marker count in the router's log"
  }
  return [lindex $counts end]
}

# The pins' nets and every signal net on the cells within reach of the pins' cells lose their wires.
proc release_wires_around {pins reach_um pass} {
  set reach [dbu $reach_um]
  set nets [dict create]
  set cells [dict create]
  foreach pin $pins {
    set iterm [[block] findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO route: pin $pin from the router's message is not in the database"
    }
    dict set nets [$iterm getNet] 1
    set box [[$iterm getInst] getBBox]
    set x_min [expr {[$box xMin] - $reach}]
    set x_max [expr {[$box xMax] + $reach}]
    set y_min [expr {[$box yMin] - $reach}]
    set y_max [expr {[$box yMax] + $reach}]
    foreach inst [[block] getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set other [$inst getBBox]
      if {[$other xMax] < $x_min || [$other xMin] > $x_max || [$other yMax] < $y_min || [$other yMin] > $y_max} continue
      dict set cells $inst 1
    }
  }
  foreach inst [dict keys $cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      dict set nets $net 1
    }
  }
  set destroyed 0
  foreach net [dict keys $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr destroyed }
  }
  puts [format "ECO route: recovery pass %d, %d cells within %.1f um of %s, %d nets lose their wires" \
    $pass [dict size $cells] $reach_um [join $pins {, }] $destroyed]
  return $destroyed
}
