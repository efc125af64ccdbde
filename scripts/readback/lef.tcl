set items {size pins pin_shapes obstructions}
set tech_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
set abstract $::env(LEF)
set routed_path $::env(ODB)

proc fail_all {reason} {
  foreach item $::items { puts "FAIL $item: $reason" }
  exit 1
}

proc fail {item text} {
  puts "FAIL $item: $text"
  set ::failed 1
}

proc box_text {layer box} {
  return "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

proc first_lines {list} {
  set shown [lrange $list 0 3]
  if {[llength $list] > 4} { lappend shown "..." }
  return [join $shown ", "]
}

set failed 0
foreach file [list $tech_lef $abstract $routed_path] {
  if {![file readable $file]} { fail_all "cannot read $file" }
}

# ABSTRACT
# The abstract is read against the kit's technology LEF alone, as the chip integrator will read it.
if {[catch {read_lef $tech_lef; read_lef -library $abstract} message]} {
  fail_all "cannot read $abstract: $message"
}
set master [[ord::get_db] findMaster pavia_efe]
if {$master eq "NULL"} { fail_all "no macro pavia_efe in $abstract" }
set lef_dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# ROUTED DATABASE
# A second database keeps the routed design apart from the technology and macro read from LEF.
set routed [odb::dbDatabase_create]
if {[catch {odb::read_db $routed $routed_path} message]} { fail_all "cannot read $routed_path: $message" }
set chip [$routed getChip]
if {$chip eq "NULL"} { fail_all "no design in $routed_path" }
set block [$chip getBlock]
set odb_dbu [$block getDbUnitsPerMicron]
if {$odb_dbu != $lef_dbu} {
  fail_all "database units differ: $odb_dbu in $routed_path, $lef_dbu in the technology LEF"
}
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
puts "Database $routed_path: die [$die xMin] [$die yMin] [$die xMax] [$die yMax], $odb_dbu units per um"

# SIZE
set width [$master getWidth]
set height [$master getHeight]
set origin [$master getOrigin]
set size_text [format "%.3f x %.3f um" [expr {double($width) / $lef_dbu}] [expr {double($height) / $lef_dbu}]]
if {$width == [$die dx] && $height == [$die dy] && $origin eq "0 0"} {
  puts "PASS size: macro $size_text equals the die"
} else {
  fail size "macro $size_text, origin $origin, die [$die dx] x [$die dy] units"
}

# PINS
# Supplies are compared like signals, because the chip grid connects to the M9 supply pins of the abstract.
set lef_pins [lsort [lmap term [$master getMTerms] { $term getName }]]
set odb_pins [lsort [lmap term [$block getBTerms] { $term getName }]]
set missing {}
set extra {}
foreach name $odb_pins { if {$name ni $lef_pins} { lappend missing $name } }
foreach name $lef_pins { if {$name ni $odb_pins} { lappend extra $name } }
set supplies {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} { lappend supplies [$term getName] }
}
if {$missing eq {} && $extra eq {}} {
  puts "PASS pins: [llength $lef_pins] pins equal the database's, supplies [join $supplies {, }] included"
} else {
  fail pins "[llength $missing] missing from the LEF ([first_lines $missing]),\
    [llength $extra] not in the database ([first_lines $extra])"
}

# PIN SHAPES
set differ {}
set compared 0
foreach term [$master getMTerms] {
  set name [$term getName]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} continue
  set lef_boxes {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] { lappend lef_boxes [box_text [[$box getTechLayer] getName] $box] }
  }
  set odb_boxes {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      lappend odb_boxes [list $layer [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] \
        [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
    }
  }
  incr compared
  if {[lsort -unique $lef_boxes] ne [lsort -unique $odb_boxes]} {
    lappend differ "$name LEF {[lsort -unique $lef_boxes]} database {[lsort -unique $odb_boxes]}"
  }
}
if {$compared == 0} {
  fail pin_shapes "no pin of the LEF is in the database"
} elseif {$differ eq {}} {
  puts "PASS pin_shapes: layers and rectangles of $compared pins equal the database's BPins"
} else {
  fail pin_shapes "[llength $differ] of $compared pins differ: [first_lines $differ]"
}

# OBSTRUCTIONS
# Each layer's uncovered area is the complement of its OBS inside a box far larger than the die. A signal
# shape is covered exactly when it overlaps none of the complement's rectangles with positive area.
set reach 100000000
set obstruction_sets [dict create]
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set rect [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $obstruction_sets $layer]} {
    set rect [odb::orSet [dict get $obstruction_sets $layer] $rect]
  }
  dict set obstruction_sets $layer $rect
}
set uncovered [dict create]
set checked_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set name [$layer getName]
  set outside [odb::newSetFromRect -$reach -$reach $reach $reach]
  if {[dict exists $obstruction_sets $name]} {
    set outside [odb::subtractSet $outside [dict get $obstruction_sets $name]]
  }
  dict set uncovered $name [lmap rect [odb::getRectangles $outside] {
    list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }]
}

proc check_shape {layer x1 y1 x2 y2 net} {
  global uncovered shape_count bad_shapes
  incr shape_count($layer)
  if {![dict exists $uncovered $layer]} {
    lappend bad_shapes "$net on $layer, a layer unknown to the technology LEF"
    return
  }
  foreach rect [dict get $uncovered $layer] {
    lassign $rect u1 v1 u2 v2
    if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
      lappend bad_shapes "$net $layer $x1 $y1 $x2 $y2"
      return
    }
  }
}

array set shape_count {}
set bad_shapes {}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set net_name [$net getName]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        check_shape [[$shape getTechLayer] getName] [expr {[$shape xMin] - $x0}] [expr {[$shape yMin] - $y0}] \
          [expr {[$shape xMax] - $x0}] [expr {[$shape yMax] - $y0}] $net_name
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        check_shape [$layer getName] [expr {$x + [$box xMin] - $x0}] [expr {$y + [$box yMin] - $y0}] \
          [expr {$x + [$box xMax] - $x0}] [expr {$y + [$box yMax] - $y0}] $net_name
      }
    }
  }
}

set layer_counts [lmap layer [lsort -dictionary [array names shape_count]] { format "%s %d" $layer $shape_count($layer) }]
set required_missing {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $obstruction_sets $layer]} { lappend required_missing $layer }
}
if {[array size shape_count] == 0} {
  fail obstructions "no routed signal shape found in $routed_path"
} elseif {$required_missing ne {}} {
  fail obstructions "no OBS on [join $required_missing {, }], [llength $bad_shapes] signal shapes outside the OBS\
    ([first_lines $bad_shapes])"
} elseif {$bad_shapes ne {}} {
  fail obstructions "[llength $bad_shapes] signal shapes outside the OBS ([first_lines $bad_shapes])"
} else {
  puts "PASS obstructions: OBS covers every routed signal shape ([join $layer_counts {, }])"
}

exit $failed
