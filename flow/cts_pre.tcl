# Clock tree preparation

source $::env(FLOW_ROOT)/geometry.tcl

# Estimate clock wires on M5
# The platform's default clock estimate is close to M2's resistance, so trees come out with too few buffers.
set_wire_rc -clock -layer M5

# Take the macros' clock pins off their nets
# The tree builder would put the macros on a tree of their own; they are hung on the register tree afterwards.
set block [ord::get_db_block]
set ::macro_clock_nets {}
foreach inst [$block getInsts] {
    if {![$inst isBlock] || ![string match fakeram* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
        error "macro [$inst getName] has no clock net"
    }
    lappend ::macro_clock_nets [$inst getName] [$net getName]
    $clock_pin disconnect
}
puts "Clock tree: [expr {[llength $::macro_clock_nets] / 2}] macro clock pins taken off their nets"

# Gather the core clock gates in the middle of the centre band
# The trunk from the west edge then ends at one point, and every gated branch starts from the same arrival.
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {[$clock_net getName] eq "clk"} {
        lappend gates $inst
    }
}
set middle_x [expr {($::floorplan::core_x0 + $::floorplan::core_x1) / 2}]
set middle_y [expr {($::floorplan::band_y0 + $::floorplan::band_y1) / 2}]
set index 0
foreach gate $gates {
    set x [expr {$middle_x + (($index % 4) - 1.5) * 2.0}]
    set y [expr {$middle_y + (($index / 4) - 2) * 0.27 * 2}]
    $gate setLocation [::floorplan::to_dbu $x] [::floorplan::to_dbu $y]
    incr index
}
detailed_placement
puts "Clock tree: [llength $gates] clk gates placed at ([format %.1f $middle_x], [format %.1f $middle_y])"

# Drive the sensor clock through a chain of buffers from its port to the sensor
# The port's driver sees only the first buffer, and no buffer drives more than about 55 um, so the slew stays
# within the clock-path limit at SS over the 170 um to the sensor's CLK. The tree builder would put buffers of its
# own on this single sink, so the chain's nets are kept out of the tree.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set port_box [[lindex [[$block findBTerm sens_clk] getBPins] 0] getBBox]
set sensor_clock [[$block findNet sens_clk] getITerms]
set clock_box [$sensor_clock getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set sensor_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $dbu}]
set sensor_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2.0 / $dbu}]
set length [expr {abs($sensor_x - $port_x) + abs($sensor_y - $port_y)}]
set stages [expr {max(2, int(ceil($length / 55.0)))}]
set net sens_clk
set buffers {}
for {set stage 0} {$stage < $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set x [expr {$port_x + $fraction * ($sensor_x - $port_x)}]
    set y [expr {$port_y + $fraction * ($sensor_y - $port_y)}]
    set x [expr {min(max($x, $::floorplan::core_x0 + 1.0), $::floorplan::core_x1 - 1.0)}]
    set y [expr {min(max($y, $::floorplan::core_y0 + 1.0), $::floorplan::core_y1 - 1.0)}]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net $net -location [list $x $y] \
        -buffer_name sens_clk_buffer -net_name sens_clk_stage
    set net [[$sensor_clock getNet] getName]

    # Place the new buffer on the line itself, where the insertion may not have put it
    # Later repairs move buffers towards their loads, so the chain is held in place once legalized.
    set buffer [[[$block findNet $net] getFirstOutput] getInst]
    $buffer setLocation [::floorplan::to_dbu $x] [::floorplan::to_dbu $y]
    lappend buffers $buffer
}
detailed_placement
set skipped {}
foreach buffer $buffers {
    $buffer setPlacementStatus FIRM
    lappend skipped [[[$buffer findITerm A] getNet] getName] [[[$buffer findITerm Y] getNet] getName]
    puts [format "  %s at (%.1f, %.1f)" [$buffer getName] {*}[lmap coordinate [$buffer getLocation] { ord::dbu_to_microns $coordinate }]]
}
set skipped [lsort -unique $skipped]
puts [format "Clock tree: sens_clk driven through %d buffers over %.0f um" $stages $length]
set_cts_config -skip_nets $skipped
