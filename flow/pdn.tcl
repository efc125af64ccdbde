source flow/common.tcl
load_stage

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and straps on M5 and M6 over the cells, M7 straps every 10.8 um up to a dense M8 and M9 mesh.
# The chip grid joins the M9 straps at points 43.2 um apart, and the kit limits M8 and M9 to 2 um wide, so the
# mesh is made of many narrow straps. The M9 pitch of 7.2 um puts a VDD strap under every VDD connection point
# and a VSS strap under every VSS one. Signals keep the rest of M1 to M7.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.2 -pitch 7.2 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays on V6 and V8 break the spacing rules of the kit's deck, so their cut pitch is widened.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRIDS
# Each SRAM gets its own M5 straps across the M4 supply bars of its array, tied up to the M6 straps, and M7
# straps at the same pitch up to M8. The register files draw about 5.5 mW each at full activity, three quarters
# of the block's power, and an 8.4 um wide macro can miss the core's M7 straps altogether.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram_256x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 -offset 0.7
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid sram -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
