# Clock tree completion and timing repair

source $::env(FLOW_ROOT)/geometry.tcl
source $::env(FLOW_ROOT)/timing_summary.tcl

# Walk the clock network below a net, through buffers and inverters
# Returns the input pins of the tree, each with its net and place, and the register clock pins among them.
proc ::clock_tree_pins {net_name} {
    set block [ord::get_db_block]
    set pins {}
    set sinks {}
    set queue [list [$block findNet $net_name]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [$inst getName]/[[$iterm getMTerm] getName]
            if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            } elseif {[$master isSequential]} {
                lappend sinks $pin
            } else {
                continue
            }
            lappend pins [list $net $pin [$inst getLocation]]
        }
    }
    list $pins $sinks
}

proc ::rise_arrival {pin side} {
    get_property [get_pins $pin] arrival_${side}_rise
}

# Report the mean register latency of each clock at both corners
proc ::report_clock_trees {title} {
    puts "Clock tree, $title"
    foreach clock {clk aclk} {
        foreach corner {slow fast} {
            set ::mean_latency($clock,$corner) [mean_clock_arrival $clock $corner]
            puts [format "  %-5s %-5s mean register latency %6.1f ps" $clock $corner $::mean_latency($clock,$corner)]
        }
    }
    foreach corner {slow fast} {
        puts [format "  aclk - clk at %s: %+.1f ps" $corner [expr {$::mean_latency(aclk,$corner) - $::mean_latency(clk,$corner)}]]
    }
    foreach corner {slow fast} {
        report_clock_latency -clock {clk aclk} -corner $corner
    }
}

# Time the tree with the port budgets at the mean clock arrival
# The constraints are read again now that the tree stands, so the port delays follow it.
set ::clock_tree_built 1
source $::env(IWAN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
::report_clock_trees "as built"

# Find the points of the tree that each macro can hang on
# A macro may join any net of the tree below its own gate, next to one of that net's pins, where it arrives about
# when that pin does; each point is known by its slow-corner latency and place.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::macro_taps {}
set tree_cache [dict create]
foreach {macro_name net_name} $::macro_clock_nets {
    if {![dict exists $tree_cache $net_name]} {
        lassign [::clock_tree_pins $net_name] pins sinks
        set latencies [lmap sink $sinks { ::rise_arrival $sink max }]
        set mean [expr {[tcl::mathop::+ {*}$latencies] / max(1, [llength $latencies])}]
        set taps [lmap entry $pins {
            lassign $entry net pin location
            list $net [::rise_arrival $pin max] $location
        }]
        dict set tree_cache $net_name [list $mean $taps]
    }
    lappend ::macro_taps $macro_name {*}[dict get $tree_cache $net_name]
}

# Hang every macro on the tree point closest to a lead ahead of its registers
# Each macro gets a buffer of its own at the edge of the centre band below its clock pin, because a fakeram clock
# pin loads 25 fF and a few of them would slow the tree net that they join. Points within 30 um of the buffer come
# first, and each micron counts as half a picosecond for the stub. The clock pin lies at the far end of the
# macro's channel edge, 41.7 um from the band, so the buffer is a strong one and its net is routed at twice the
# width and spacing: with a BUFx4f and a plain wire the pins' slew was 71 to 83 ps at TT, over the 60 ps limit.
set ::macro_buffers [dict create]
proc ::hang_macros {lead} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set buffer_delay 20.0
    foreach {macro_name mean taps} $::macro_taps {
        set macro [$block findInst $macro_name]
        set clock_pin [$macro findITerm clk]
        set pin_box [$clock_pin getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 / double($dbu)}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 / double($dbu)}]
        set buffer_y [expr {$pin_y > $::floorplan::band_y1 ? $::floorplan::band_y1 - 1.0 : $::floorplan::band_y0 + 1.0}]
        set best ""
        set best_cost 1e9
        foreach tap $taps {
            lassign $tap net latency location
            set distance [expr {abs([lindex $location 0] / double($dbu) - $pin_x) + abs([lindex $location 1] / double($dbu) - $buffer_y)}]
            set cost [expr {abs($latency + $buffer_delay - ($mean - $lead)) + 0.5 * $distance + ($distance > 30 ? 1000 : 0)}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best $tap
            }
        }
        set net [lindex $best 0]
        if {![dict exists $::macro_buffers $macro_name]} {
            $clock_pin connect $net
            insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins $macro_name/clk] \
                -location [list $pin_x $buffer_y] -buffer_name macro_clock -net_name macro_clock
            foreach iterm [[$clock_pin getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    dict set ::macro_buffers $macro_name [$iterm getInst]
                }
            }
        } else {
            set buffer_input [[dict get $::macro_buffers $macro_name] findITerm A]
            $buffer_input disconnect
            $buffer_input connect $net
        }
        dict set ::macro_tap $macro_name [list [$net getName] [lindex $best 1] $mean]
    }
    estimate_parasitics -placement
}

# Estimate the hold buffers and setup slack at the macros' inputs
# A hold buffer adds about 10 ps at the fast corner, so each input needs its hold miss over 10 ps of them.
proc ::macro_input_slacks {} {
    set buffers 0
    set failing 0
    set worst_setup 1e9
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
            continue
        }
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold < 0} {
            incr failing
            incr buffers [expr {int(ceil(-$hold / 10.0))}]
        }
        if {$setup < $worst_setup} {
            set worst_setup $setup
        }
    }
    list $buffers $failing $worst_setup
}

# Choose the lead that needs the fewest hold buffers without a setup miss at the macros
# The fakeram inputs need about 50 ps of hold at every corner; clocking the macros early gives it from the launch,
# and the read paths gain what the write paths lose.
# A lead is taken only where the macros' worst setup stays at least as good as with no lead, or met.
set best_lead ""
foreach lead {0 30 60 90 120 150} {
    ::hang_macros $lead
    lassign [::macro_input_slacks] buffers failing worst_setup
    puts [format "Clock tree: macro lead %3d ps, %4d inputs miss hold, about %5d hold buffers, worst macro setup %6.1f ps" \
              $lead $failing $buffers $worst_setup]
    if {$best_lead eq ""} {
        set setup_floor [expr {min(0.0, $worst_setup)}]
    }
    if {$best_lead eq "" || ($worst_setup >= $setup_floor && $buffers < $best_buffers)} {
        set best_lead $lead
        set best_buffers $buffers
    }
}
::hang_macros $best_lead
puts "Clock tree: macros hung $best_lead ps ahead of their registers"

# Route the macro clock stubs wide
create_ndr -name macro_clock -width {M2:M7 *2} -spacing {M2:M7 *2}
dict for {macro_name buffer} $::macro_buffers {
    assign_ndr -ndr macro_clock -net [[[[$block findInst $macro_name] findITerm clk] getNet] getName]
}
puts "Clock tree: [dict size $::macro_buffers] macro clock stubs routed at twice the width and spacing"
dict for {macro_name tap} $::macro_tap {
    lassign $tap net latency mean
    puts [format "  %-55s %-28s %6.1f ps (registers %6.1f ps)" $macro_name $net $latency $mean]
}

# Delay the aclk tree to the clk tree's insertion delay
# Every CSR path between the two clocks sees their difference as skew, so buffers go ahead of the aclk gate until
# aclk arrives within half a buffer of 10 ps before clk at the slow corner. The clk tree's long wires come out
# faster once routed than the M5 estimate gives, while the aclk delay lies in cells, so the routed means meet.
set axi_gate [get_cells u_cg_axi.u_icg]
set axi_gate_clock [get_pins -of_objects $axi_gate -filter "lib_pin_name == CLK"]
set gate_location [[$block findInst [get_full_name $axi_gate]] getLocation]
::report_clock_trees "with the macros hung"
set delay_buffers 0
set step 0.0
while {$::mean_latency(clk,slow) - 10 - $::mean_latency(aclk,slow) > $step / 2 && $delay_buffers < 24} {
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $axi_gate_clock \
        -location [lmap coordinate $gate_location { ord::dbu_to_microns $coordinate }] \
        -buffer_name aclk_delay -net_name aclk_delay
    incr delay_buffers
    estimate_parasitics -placement
    set previous $::mean_latency(aclk,slow)
    set ::mean_latency(aclk,slow) [mean_clock_arrival aclk slow]
    set step [expr {$::mean_latency(aclk,slow) - $previous}]
}
puts "Clock tree: $delay_buffers delay buffers ahead of the aclk gate"

# Legalize the new clock cells and time the finished tree
detailed_placement
source $::env(IWAN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
::report_clock_trees "with the macros and aclk delay"
::report_corner_timing "before repair"

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
estimate_parasitics -placement
check_placement -verbose

# Report the repaired timing
::report_corner_timing "after repair"
::report_clock_trees "after repair"
