# Port buffers

source $::env(FLOW_ROOT)/geometry.tcl
source $::env(FLOW_ROOT)/port_check.tcl

# Buffer every port that meets logic directly, the clock inputs aside
# Global placement buffers most ports, but leaves out the scan ports, which are stitched afterwards, and ports it
# takes as constant. The clock inputs get the root buffers of their trees.
set clock_ports {clk aclk sens_clk}
set block [ord::get_db_block]
set added 0
foreach name [::unbuffered_ports $clock_ports] {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        error "port $name has no net"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$box xMin] / double($::floorplan::dbu), $::floorplan::core_x0 + 1), $::floorplan::core_x1 - 1)}]
    set y [expr {min(max([$box yMin] / double($::floorplan::dbu), $::floorplan::core_y0 + 1), $::floorplan::core_y1 - 1)}]
    if {[$bterm getIoType] eq "INPUT"} {
        insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [$net getName] -location [list $x $y] \
            -buffer_name port_buffer -net_name port_net
    } else {
        insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -load_pins [get_ports $name] -location [list $x $y] \
            -buffer_name port_buffer -net_name port_net
    }
    incr added
}

# Keep the port buffers and their port nets through every later repair
set kept 0
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $clock_ports || [$bterm getNet] eq "NULL" || [[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set buffer [::port_buffer $bterm]
    if {$buffer eq ""} {
        error "port [$bterm getName] still meets logic without a buffer"
    }
    $buffer setDoNotTouch 1
    [$bterm getNet] setDoNotTouch 1
    incr kept
}
puts "Port buffers: $added added, $kept kept"

# Drive rst_n through a fast buffer
# The reset is bounded to one period of clk from the clock edge, and its input delay counts from the mean clock
# arrival, so with a tree of about 470 ps at SS the pin has about 80 ps to the synchronizer's first stage.
set reset_buffer [::port_buffer [$block findBTerm rst_n]]
$reset_buffer setDoNotTouch 0
$reset_buffer swapMaster [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
$reset_buffer setDoNotTouch 1
puts "Port buffers: [$reset_buffer getName] on rst_n is a [[$reset_buffer getMaster] getName]"
