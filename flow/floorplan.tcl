source flow/common.tcl

# NETLIST
read_libraries
foreach file $lef_files { read_lef $file }
read_verilog $::env(INPUT)
link_design pavia_efe
read_sdc constraints/func.sdc

# CORE SIZE
# The routed design must land at 54% utilization. Scan flops, hold buffers, taps, the clock tree and repair add
# to the synthesized cell area, and the core is sized for that growth. Release 1.0 grew by 25%, 10,860 hold
# buffers among it, and was routed at 54.9% in a core of 221.4 x 112.32 um. With the hold buffers cut at their
# cause, the cells and taps at global route came to 1.227 times the synthesized area and 52.6% of that core
# (run hold-2), so the growth is 1.23, which takes the core one step of eight rows lower at the same width.
set target_utilization 0.54
set growth 1.23
set aspect 2.0
set margin 2.16

set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area * $growth + $macro_area) / $target_utilization}]

# Height in steps of eight rows, which keeps the rails of the first and last row alike and puts the north edge on
# the M4 track grid that the SRAM pins need. Width in steps of the M5 strap pitch.
set row_step 2.16
set height [expr {ceil(sqrt($core_area / $aspect) / $row_step) * $row_step}]
set width [expr {ceil($core_area / $height / 5.4) * 5.4}]
puts [format "Cell area %.1f um2, macro area %.1f um2, core %.2f x %.2f um" $cell_area $macro_area $width $height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $platform/openRoad/make_tracks.tcl

save_stage
