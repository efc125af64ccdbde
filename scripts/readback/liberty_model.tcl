source scripts/readback/liberty_measure.tcl
set corner $::env(CORNER)
set handoff $::env(HANDOFF)
set late $::env(LATE)
set early $::env(EARLY)
set wrapper $::env(WRAPPER)

# MODELS AT ONE CORNER
# The late model serves the max (setup) analysis and the early one the min (hold) analysis.
read_liberty -max $late
set cell [get_lib_cells -quiet */pavia_efe]
if {[llength $cell] != 1} { error "$late has no cell pavia_efe" }
read_liberty -min $early
set cells [get_lib_cells -quiet */pavia_efe]
if {[llength $cells] != 2} { error "$early has no cell pavia_efe of its own" }

# WRAPPER
# Every pin of the model is tied to a top port of the same name, so that the constraints find the ports that
# they find on the netlist. The supply pins stay open because the netlist has no supply ports.
set supply_pins {VDD VSS}
set names {}
set declarations {}
set connections {}
set out [open $::env(OUTPUT).pins w]
set bits {}
foreach pin [get_lib_pins -of_objects $cell] {
  if {[regexp {^(.*)\[(\d+)\]$} [get_name $pin] -> bus index]} { dict lappend bits $bus $index }
}
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_name $pin]
  set direction [get_property $pin direction]
  if {![$pin is_bus]} { puts $out [join [list pin $name $direction] \t] }
  if {[$pin is_bus_bit] || $name in $supply_pins} continue
  set range ""
  if {[$pin is_bus]} {
    set indices [dict get $bits $name]
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend names $name
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
close $out

set out [open $wrapper w]
puts $out "module pavia_efe_model ([join $names {, }]);"
puts $out [join $declarations \n]
puts $out "  pavia_efe block (\n[join $connections ",\n"]\n  );"
puts $out "endmodule"
close $out

read_verilog $wrapper
link_design pavia_efe_model

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# DERATE OF THE MODEL
# The models' arcs hold the block's own on-chip variation, so the chip times the cell with a derate of 1.0 on
# its delays and checks, whatever derate its own cells take. The read-back does exactly that.
foreach type {cell_delay cell_check} {
  foreach side {early late} { set_timing_derate -$type -$side 1.0 $cells }
}

report_worst_slack -max
report_worst_slack -min
write_port_timing $::env(OUTPUT)
puts "Model timing of [llength [get_ports *]] ports written to $::env(OUTPUT)"
