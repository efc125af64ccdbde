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

# The constraints come after the parasitics, as in the hand-off session and at sign-off, so that the reference
# registers of the port delays are chosen on the extracted wires. The parasitics are read again after them, so
# that no reduced net model from before the port loads stays in use.
read_spef $handoff/pavia_efe_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $handoff/pavia_efe_$corner.spef

report_worst_slack -max
report_worst_slack -min
write_port_timing $::env(OUTPUT)
puts "Netlist timing of [llength [get_ports *]] ports written to $::env(OUTPUT)"
