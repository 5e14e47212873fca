# Pin placement by side and slice

source $::env(FLOW_ROOT)/geometry.tcl

# Spread ports evenly over one edge, alternating between two layers on their own tracks
proc ::floorplan::spread {ports side from to layers} {
    variable die_x1
    variable die_y1
    set tech [ord::get_db_tech]
    set count [llength $ports]
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach port $ports {
        set layer [$tech findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
        set width [expr {[$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
        set vertical [expr {$side in {north south}}]
        set grid [lindex [dict get {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}} [$layer getName]]]
        lassign $grid offset pitch
        set along [expr {$from + ($index + 0.5) * $step}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        set location [dict get [list north [list $along $die_y1] south [list $along 0] west [list 0 $along] east [list $die_x1 $along]] $side]
        set size [expr {$vertical ? [list $width 0.256] : [list 0.256 $width]}]
        place_pin -pin_name $port -layer [$layer getName] -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# Order a link's ports as the bus bits run, and any ports by name
proc ::floorplan::link_ports {core} {
    set ports {}
    foreach suffix {dsp_valid dsp_ready dsp_quad[*] dsp_tag[*] dsp_last dsp_quad1_valid credit ret_valid ret_ready ret_data[*]} {
        lappend ports {*}[::floorplan::port_names core${core}_$suffix]
    }
    return $ports
}

proc ::floorplan::port_names {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}

# Place core links 0 to 3 north and 4 to 7 south, over the two slices below each
# The links over the sensor leave out the span of its keep-out, core k+4 too so that it stays opposite core k.
# M5 is closed over the sensor and M4 over the macros above it, so the nets of pins above the keep-out
# would all turn at its corners to reach their registers.
set gap_x0 [expr {$::floorplan::sensor_x0 - $::floorplan::sensor_halo}]
set gap_x1 [expr {$::floorplan::sensor_x0 + $::floorplan::sensor_width + $::floorplan::sensor_halo}]
for {set core 0} {$core < 8} {incr core} {
    set pair [expr {$core % 4}]
    set side [expr {$core < 4 ? "north" : "south"}]
    set ports [::floorplan::link_ports $core]
    set from [::floorplan::slice_x [expr {2 * $pair}]]
    set to [::floorplan::slice_x [expr {2 * $pair + 2}]]
    if {$gap_x1 <= $from || $gap_x0 >= $to} {
        ::floorplan::spread $ports $side $from $to {M5 M7}
        continue
    }

    # Share the ports between the two sides of the gap by their widths, in bus order
    set west_count [expr {round([llength $ports] * ($gap_x0 - $from) / ($to - $from - ($gap_x1 - $gap_x0)))}]
    ::floorplan::spread [lrange $ports 0 [expr {$west_count - 1}]] $side $from $gap_x0 {M5 M7}
    ::floorplan::spread [lrange $ports $west_count end] $side $gap_x1 $to {M5 M7}
    puts "Pins: core$core keeps [format %.2f $gap_x0] to [format %.2f $gap_x1] um clear, $west_count of [llength $ports] ports west of it"
}

# Place test, AXI, clock, reset and rasterizer ports on the west edge, from south to north
set west {}
foreach pattern {scan_in[*] scan_out[*] scan_en test_mode axi_* clk aclk sens_clk rst_n aresetn ras_ready ras_valid[*] ras_quad0[*] ras_quad1[*]} {
    lappend west {*}[::floorplan::port_names $pattern]
}
::floorplan::spread $west west [expr {$::floorplan::core_y0 + 1}] [expr {$::floorplan::core_y1 - 1}] {M4 M6}

# Place the blend port on the east edge
set east [::floorplan::port_names blend_*]
::floorplan::spread $east east [expr {$::floorplan::core_y0 + 1}] [expr {$::floorplan::core_y1 - 1}] {M4 M6}

# Check that every port has a place
set unplaced [lmap bterm [[ord::get_db_block] getBTerms] {
    expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} {
    error "[llength $unplaced] ports have no place: [lrange $unplaced 0 9]"
}
