# CLOCKS
# The kit's libraries count time in ps and capacitance in fF.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode holds the scan controls high. Both clocks then run at the 100 MHz shift rate.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so they carry a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

source /opt/signoff/sdc.tcl

# STREAMS
set core_outside [at_mean_arrival clk]
set stream_inputs [get_ports {cap_tready res_tready load_tdata[*] load_tvalid load_tlast}]
set stream_outputs [get_ports {cap_tdata[*] cap_tvalid cap_tlast res_tdata[*] res_tvalid load_tready}]
set_input_delay {*}$core_outside -max 450 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 450 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# APB
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# SCAN PORTS
# Chains 0 to 6 shift on clk and chain 7 on pclk. Each scan port has 40% of the 10 ns shift period outside.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 4000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 4000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]

# RESETS
# rst_n and preset_n are asynchronous, as in functional mode. scan_mode holds the synchronizers' clears
# inactive during shift, so the bound below covers no path here and is kept only to state the port's nature.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$apb_outside 0 [get_ports preset_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n preset_n}]
set_false_path -hold -from [get_ports {rst_n preset_n}]

# CROSSINGS
# Every chain stays within one clock, so no shift hop crosses between clk and pclk. The functional D pins of the
# cdc wrappers' receivers are still timing endpoints behind their scan muxes, and they keep the functional mode's
# bounds: at most one clk period, and no hold check, since the two clocks are asynchronous here too.
set core_receivers {}
foreach register [all_registers -clock clk -cells] {
  if {[string match {*u_cdc_*} [get_full_name $register]]} { lappend core_receivers $register }
}
set apb_receivers {}
foreach register [all_registers -clock pclk -cells] {
  if {[string match {*u_cdc_*} [get_full_name $register]]} { lappend apb_receivers $register }
}

# Crossings into clk are bounded to one clk period and have no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to $core_receivers
set_false_path -hold -from [get_clocks pclk] -to $core_receivers

# Crossings into pclk carry the same bound and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $apb_receivers
set_false_path -hold -from [get_clocks clk] -to $apb_receivers
