# Power grid and bump sources

source $::env(FLOW_ROOT)/geometry.tcl

# Connect supplies
# The sensor has its own supply VDDTS, fed from a bump of its own; VSS is shared and joined in metal.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDTS -inst_pattern {.*u_tsense.*} -pin_pattern {^VDDTS$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDTS

# Build the core grid: followpins, straps on M5 to M7, mesh on M8 and M9
# The macro rows draw their current through the M6 to M7 vias, so M7 and the mesh above it run at half the
# pitch of the first grid; the denser mesh also puts more straps under each bump.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 5.4 -offset 1.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 6.25 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 6.25 -offset 2.0 -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck's via spacing needs wider cut pitches above M6 than pdngen's own.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tie the SRAMs' M4 supply bars to the M5 straps
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_256x32} -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid sram -layers {M4 M5}

# Build the sensor's own stack from its M5 pins up to M9
# The core straps stop at the sensor's halo, so VDDTS reaches only the sensor.
define_pdn_grid -name sensor -macro -cells tsense -voltage_domains CORE -halo {1 1 1 1} -grid_over_boundary -pins {M9}
add_pdn_stripe -grid sensor -layer M6 -width 0.288 -spacing 0.096 -pitch 2.0 -offset 0.5 -nets {VDDTS VSS}
add_pdn_stripe -grid sensor -layer M7 -width 0.544 -spacing 0.16 -pitch 4.0 -offset 0.5 -nets {VDDTS VSS}
add_pdn_stripe -grid sensor -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 0.5 -nets {VDDTS VSS}
add_pdn_stripe -grid sensor -layer M9 -width 1.6 -spacing 1.0 -pitch 6.0 -offset 1.0 -nets {VDDTS VSS}
add_pdn_connect -grid sensor -layers {M5 M6}
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sensor -layers {M7 M8}
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch {0.114 0.114}
