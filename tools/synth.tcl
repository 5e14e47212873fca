# Iwan-WPD synthesis

# Read the words of the make include
foreach {option value} $argv {
    set [string trimleft $option -] $value
}
file mkdir $out
set platform $::env(PLATFORM_DIR)
set_thread_count $threads

# Read the slow corner, RVT first, then the macros and the sensor
set cell_libs {}
foreach vt {R L SL} {
    foreach group {INVBUF_%sVT_SS_nldm_220122.lib.gz SIMPLE_%sVT_SS_nldm_211120.lib.gz AO_%sVT_SS_nldm_211120.lib.gz
                   OA_%sVT_SS_nldm_211120.lib.gz SEQ_%sVT_SS_nldm_220123.lib} {
        lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty {*}$cell_libs
read_liberty $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_256x32.lib $sensor_lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_256x32.lef $sensor_lef

# Bar the cells that the platform and the scan swap exclude
# DFFHQx4 has no scan twin, and the *xp* cells crowd the pin tracks.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use -unless_named ICGx1_ASAP7_75t_R
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep registers as written, in their own polarity
set_design_rules -same_polarity -keep_tap_names
set_register_policy keep
set_keep_registers

# Gate the clocks of registers that share an enable, 16 bits or more to a gate
# The clock pins of registers that hold their value drew a third of the busy power. The scoreboard keeps its
# enable multiplexers, because its enables lie on the head-advance loop. The inferred gates get scan_en on their
# test enable in the scan swap.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16 -except {u_rob.u_scoreboard.*}

# Read the design
read_rtl -top $top -ignore_assertions {*}$files
read_sdc -read_dir /opt/signoff $sdc

# Build and report
synthesize -stages $out/stages
report_results
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_estimate -path_count 4 > $out/estimate.rpt
write_netlist $out/$top.v
