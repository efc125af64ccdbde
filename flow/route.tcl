source flow/common.tcl
set ::clock_tree_built 1
load_stage
source flow/extract.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set reports $build/reports
file mkdir $reports

if {$::env(STEP) eq "global"} {
  # TIE CELLS
  # Synthesis leaves one tie cell of each kind for the whole block. Its net reached the reset synchronizers'
  # set pins with 21 ns of slew, so each load gets a tie cell of its own beside it.
  repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H
  repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
  detailed_placement

  # GLOBAL ROUTE
  # M8 and M9 carry only the supply straps, so signals end on M7. M2 and M3 are derated a little more, since pin
  # access crowds them most. With 0.5 on M2 the router was still overflowing after eight extra iterations.
  set_global_routing_layer_adjustment M2 0.25
  set_global_routing_layer_adjustment M3 0.15
  set_global_routing_layer_adjustment M4-M7 0.1
  pin_access
  global_route -congestion_iterations 30 -congestion_report_file $reports/congestion_5_1_grt.rpt -allow_congestion \
    -verbose

  # REPAIR ON ROUTED PARASITICS
  # The first routed run lost 38 ps of setup and 31 ps of hold between these estimates and the extracted wires.
  # The setup margin covers that. Hold margins come from release 1.0's loss per endpoint at FF from this stage to
  # detailed route (runs/analysis-1.rst, Hold loss by stage): 12 ps on functional endpoints, the 99th percentile
  # (12.2 ps; release 1.0 kept 10 ps, its 97.4th), and 5 ps on scan hops, whose 99th percentile is 4.0 ps. The
  # ECO stage repairs what is left on extracted wires. Functional endpoints go first with the scan inputs under
  # a hold false path, then every endpoint with scan_en released from case analysis.
  # Routed slews of scan hops came out up to 38% above these estimates, so slew keeps a 25% margin here.
  estimate_parasitics -global_routing
  report_stage_timing
  repair_design -slew_margin 25 -cap_margin 10
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 30 -max_passes 10 -repair_tns 100
  set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SI"]
  puts "Scan inputs under a hold false path in the functional pass: [llength $scan_inputs]"
  set_false_path -hold -to $scan_inputs
  repair_timing -hold -hold_margin 12 -max_buffer_percent 10
  unset_path_exceptions -hold -to $scan_inputs
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 5 -max_buffer_percent 10
  set_case_analysis 0 [get_ports scan_en]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_5_1_grt_repair.rpt

  # ANTENNAS
  # The kit's technology LEF has no antenna rules, so the check is expected to find nothing.
  if {[check_antennas -report_file $reports/antenna_5_1_grt.txt]} {
    repair_antennas -iterations 5 -ratio_margin 20
    check_placement -verbose
  }

  estimate_parasitics -global_routing
  report_stage_timing
  report_design_area
  save_stage
} else {
  # DETAILED ROUTE
  detailed_route \
    -output_drc $reports/drc_5_2_route.rpt \
    -drc_report_iter_step 5 \
    -droute_end_iter 64 \
    -verbose 1

  if {[check_antennas -report_file $reports/antenna_5_2_route.txt]} {
    repair_antennas -iterations 5 -ratio_margin 20
    detailed_route -output_drc $reports/drc_5_2_route.rpt -verbose 1
    check_antennas -report_file $reports/antenna_5_2_route.txt
  }
  if {![design_is_routed]} {
    error "design has unrouted nets"
  }
  report_design_area

  # ROUTED TIMING
  # Extraction drops the router's patches from the database in memory, so it comes after the database is
  # written. Its SPEF serves the ECO stage, which must not extract before it routes again.
  save_stage
  load_extracted_parasitics [file rootname $::env(OUTPUT)].spef
  report_stage_timing
}
