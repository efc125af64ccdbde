source flow/common.tcl
source flow/handoff_arcs.tcl
set corner $::env(CORNER)
set handoff $::env(HANDOFF)
set work $::env(WORK)
file mkdir $handoff $work

# ONE CORNER
# Only this corner's Liberty is loaded, so every arc of the view is this corner's own.
define_corners [string tolower $corner]
foreach file [corner_libraries $corner] { read_liberty $file }
read_db $::env(INPUT)

# PARASITICS, THEN CONSTRAINTS
# The parasitics come first, so that the constraints pick each port delay's reference register on the extracted
# wires, as sign-off does. The view's constraints are the functional ones without port driving cells: with a
# driver on the clock port, write_timing_model adds its delay to every arc.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/pavia_efe_$corner.spef
read_spef $handoff/pavia_efe_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
# The constraints ask for clock arrivals; the parasitics are read again so that no reduced net model from before
# the port loads stays in use.
read_spef $handoff/pavia_efe_$corner.spef

report_worst_slack -max
report_worst_slack -min

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff/pavia_efe.lef
}

# SKELETON AND ARCS
# write_timing_model gives the pins, the list of arcs and the load indices, with one late clock-to-output arc an
# edge and no derate. The early and late models take their numbers from the block's own timing, measured here
# with the derates in place (flow/handoff_arcs.tcl), and are written by scripts/handoff/liberty_pair.py.
write_timing_model -library_name pavia_efe_$corner -cell_name pavia_efe $work/pavia_efe_$corner.skeleton.lib
write_block_arcs $work/pavia_efe_$corner.skeleton.lib $work/pavia_efe_$corner.arcs.tsv \
  [list read_spef $handoff/pavia_efe_$corner.spef]
