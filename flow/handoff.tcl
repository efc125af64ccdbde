source flow/common.tcl
set corner $::env(CORNER)
set handoff $::env(HANDOFF)
file mkdir $handoff

# ONE CORNER
# Only this corner's Liberty is loaded, so every arc of the view is this corner's own.
define_corners [string tolower $corner]
foreach file [corner_libraries $corner] { read_liberty $file }
read_db $::env(INPUT)

# The view's constraints are the functional ones without port driving cells. With a driver on the clock port,
# write_timing_model adds its delay to every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/pavia_efe_$corner.spef
read_spef $handoff/pavia_efe_$corner.spef

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name pavia_efe_$corner -cell_name pavia_efe $handoff/pavia_efe_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff/pavia_efe.lef
}
