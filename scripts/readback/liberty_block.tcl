source flow/common.tcl
source scripts/readback/liberty_measure.tcl
set corner $::env(CORNER)
set handoff $::env(HANDOFF)

# NETLIST AT ONE CORNER
# One corner a session, as the views were written. With several corners loaded, the fast view would take the
# slow corner's clock-to-output.
define_corners [string tolower $corner]
foreach file $lef_files { read_lef $file }
foreach file [corner_libraries $corner] { read_liberty $file }
read_verilog $handoff/pavia_efe.v
link_design pavia_efe

# The constraints come before the parasitics, as in the hand-off session, so that the same reference registers
# are chosen for the port delays.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $handoff/pavia_efe_$corner.spef

report_worst_slack -max
report_worst_slack -min
write_port_timing $::env(OUTPUT)
puts "Netlist timing of [llength [get_ports *]] ports written to $::env(OUTPUT)"
