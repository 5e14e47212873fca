# Clock tree completion and timing repair

source $::env(FLOW_ROOT)/geometry.tcl
source $::env(FLOW_ROOT)/timing_summary.tcl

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

# Size up the clock drivers whose loads are over the clock-path transition limit at SS
# Long tree nets came out up to a quarter slower once routed than the placement estimate, so the drivers are
# sized to 80% of the limit.
proc ::clock_tree_loads {} {
    set block [ord::get_db_block]
    set loads [dict create]
    set queue [lmap clock {clk aclk sens_clk} { [$block findBTerm $clock] getNet }]
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set driver [$net getFirstOutput]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {$driver ne "NULL"} {
                dict lappend loads [[$driver getInst] getName] [$inst getName]/[[$iterm getMTerm] getName]
            }
            if {[regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $loads
}

set ::clock_sizes {
    BUFx2 BUFx4f BUFx4f BUFx8 BUFx8 BUFx12f BUFx12f BUFx16f BUFx16f BUFx24
    ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4 ICGx4 ICGx5
}
create_ndr -name clock_wide -width {M2:M7 *2} -spacing {M2:M7 *2}
proc ::repair_clock_slew {limit} {
    set target [expr {0.8 * $limit}]
    set block [ord::get_db_block]
    for {set pass 0} {$pass < 4} {incr pass} {
        set resized 0
        set worst 0.0
        dict for {driver pins} [::clock_tree_loads] {
            set slew [tcl::mathfunc::max {*}[lmap pin $pins { get_property [get_pins $pin] slew_max }]]
            set worst [expr {max($worst, $slew)}]
            if {$slew <= $target} {
                continue
            }
            set inst [$block findInst $driver]
            set master [[$inst getMaster] getName]
            if {[string match macro_clock_* $driver]} {
                continue
            }
            if {[regexp {^([A-Za-z0-9]+)(_ASAP7_75t_.*)$} $master -> size suffix] && [dict exists $::clock_sizes $size]} {
                replace_cell [get_cells $driver] [dict get $::clock_sizes $size]$suffix
                incr resized
                continue
            }

            # Split the loads of a driver that has no larger size into two halves by place
            # This adds a level below the driver, so it is done only where the estimate is over 90% of the limit.
            if {$slew <= 0.9 * $limit || [llength $pins] < 2 || ![regexp {^BUF} $master]} {
                continue
            }
            set places [lmap pin $pins {
                set iterm [$block findITerm $pin]
                list $pin {*}[lmap coordinate [[$iterm getInst] getLocation] { ord::dbu_to_microns $coordinate }]
            }]
            set xs [lmap place $places { lindex $place 1 }]
            set ys [lmap place $places { lindex $place 2 }]
            set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
            set sorted [lsort -real -index $axis $places]
            set half [expr {[llength $sorted] / 2}]
            foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
                set x [expr {[tcl::mathop::+ {*}[lmap place $part { lindex $place 1 }]] / [llength $part]}]
                set y [expr {[tcl::mathop::+ {*}[lmap place $part { lindex $place 2 }]] / [llength $part]}]
                insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins [lmap place $part { lindex $place 0 }]] \
                    -location [list $x $y] -buffer_name clock_split -net_name clock_split
            }
            puts [format "Clock tree: %s (%s) drives %.1f ps, loads split under two buffers" $driver $master $slew]
            incr resized
        }
        estimate_parasitics -placement
        puts [format "Clock tree: slew pass %d, worst clock-path slew %.1f ps at SS, %d drivers sized up" $pass $worst $resized]
        if {!$resized} {
            break
        }
    }
}

# Give every macro a buffer of its own at the edge of the centre band below its clock pin
# A fakeram clock pin loads 25 fF at the far end of the macro's channel edge, 41.7 um from the band, so the buffer
# is a strong one and its net is routed at twice the width and spacing: with a BUFx4f and a plain wire the pins'
# slew was 71 to 83 ps at TT, over the 60 ps limit.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc ::clock_buffer {name x y master loads} {
    set block [ord::get_db_block]
    set x [expr {min(max($x, $::floorplan::core_x0 + 1.0), $::floorplan::core_x1 - 2.0)}]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [::floorplan::to_dbu $x] [::floorplan::to_dbu $y]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    return $inst
}

set ::macro_groups [dict create]
set ::macro_stubs {}
foreach {macro_name net_name} $::macro_clock_nets {
    set clock_pin [[$block findInst $macro_name] findITerm clk]
    set pin_box [$clock_pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 / double($dbu)}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 / double($dbu)}]
    set y [expr {$pin_y > $::floorplan::band_y1 ? $::floorplan::band_y1 - 1.0 : $::floorplan::band_y0 + 1.0}]
    set buffer [::clock_buffer macro_clock_[llength $::macro_stubs] $x $y BUFx12f_ASAP7_75t_R [list $clock_pin]]
    lappend ::macro_stubs [[$buffer findITerm Y] getNet]
    dict lappend ::macro_groups $net_name [list $x $y [$buffer findITerm A]]
}

# Build a small tree of its own below each gate for the gate's macro buffers
# Hung on the register tree, the macro buffers loaded its root nets, whose slew reached 145 ps at SS, and they
# arrived after the registers. Each buffer of this tree drives four loads at most, split by place.
proc ::macro_subtree {prefix points} {
    if {[llength $points] > 4} {
        set sorted [lsort -real -index 0 $points]
        set half [expr {[llength $sorted] / 2}]
        set points [list [::macro_subtree ${prefix}0 [lrange $sorted 0 [expr {$half - 1}]]] \
                         [::macro_subtree ${prefix}1 [lrange $sorted $half end]]]
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
    set inst [::clock_buffer $prefix $x $y BUFx12f_ASAP7_75t_R [lmap point $points { lindex $point 2 }]]
    list $x $y [$inst findITerm A]
}

# Take a clock buffer out and join its loads to its input net
proc ::remove_clock_buffer {loads} {
    set net [[lindex $loads 0] getNet]
    set buffer [[$net getFirstOutput] getInst]
    set input_net [[$buffer findITerm A] getNet]
    foreach load $loads {
        $load disconnect
        if {$input_net ne "NULL"} {
            $load connect $input_net
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

set ::macro_roots [dict create]
set index 0
dict for {net_name points} $::macro_groups {
    set root [::macro_subtree macro_tree_${index}_ $points]
    set root_inst [[lindex $root 2] getInst]
    set branches {}
    foreach iterm [[[$root_inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend branches $iterm
        }
    }
    ::remove_clock_buffer $branches
    foreach branch $branches {
        $branch connect [$block findNet $net_name]
    }
    dict set ::macro_roots $net_name $branches
    incr index
}
detailed_placement
estimate_parasitics -placement
puts "Clock tree: [llength $::macro_stubs] macro buffers on [dict size $::macro_roots] trees of their own"
::repair_clock_slew $clock_path_slew
detailed_placement
estimate_parasitics -placement

# Read the hold need and setup slack of each group's macros
# A hold buffer adds about 10 ps at the fast corner, so each input needs its hold miss over 10 ps of them. Setup is
# read at the inputs (write paths) and at the read data outputs, whose paths end at the retire registers.
proc ::macro_slacks {net_name} {
    set names [lmap macro [dict get $::macro_members $net_name] { get_full_name $macro }]
    set buffers 0
    set failing 0
    set write_setup 1e9
    set read_setup 1e9
    foreach pin [get_pins -of_objects [get_cells $names]] {
        if {[get_property $pin is_register_clock]} {
            continue
        }
        set setup [get_property $pin slack_max]
        if {![string is double -strict $setup] || abs($setup) > 1e6} {
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            set read_setup [expr {min($read_setup, $setup)}]
            continue
        }
        set hold [get_property $pin slack_min]
        if {$hold < 0} {
            incr failing
            incr buffers [expr {int(ceil(-$hold / 10.0))}]
        }
        set write_setup [expr {min($write_setup, $setup)}]
    }
    list $buffers $failing $write_setup $read_setup
}
set ::macro_members [dict create]
foreach {macro_name net_name} $::macro_clock_nets {
    dict lappend ::macro_members $net_name [get_cells $macro_name]
}

# Delay each macro tree to where its write paths need the fewest hold buffers
# The fakeram inputs need about 50 ps of hold at every corner, so a macro clocked early gets it from the launch,
# and its read paths gain what its write paths lose. The gate drives the tree's branch buffers at first; each step
# puts a buffer between them, a strong one and then delay buffers. A step is taken only where the branch pins'
# slew is within the limit and the worst setup of the macros' read and write paths is met, or no worse than 5 ps
# below the best that any step gives.
proc ::branch_pins {branches} {
    get_pins [lmap branch $branches { format %s/A [[$branch getInst] getName] }]
}
set gate_location [dict create]
dict for {net_name branches} $::macro_roots {
    set driver [[$block findNet $net_name] getFirstOutput]
    dict set gate_location $net_name [lmap coordinate [[$driver getInst] getLocation] { ord::dbu_to_microns $coordinate }]
}
set delay_results [dict create]
set delay_steps 6
for {set delays 0} {$delays < $delay_steps} {incr delays} {
    dict for {net_name branches} $::macro_roots {
        if {$delays == 1} {
            insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [::branch_pins $branches] \
                -location [dict get $gate_location $net_name] -buffer_name macro_root -net_name macro_root
        } elseif {$delays > 1} {
            set root [[[[lindex $branches 0] getNet] getFirstOutput] getInst]
            insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_pins [$root getName]/A] \
                -location [dict get $gate_location $net_name] -buffer_name macro_delay -net_name macro_delay
        }
    }
    estimate_parasitics -placement
    dict for {net_name branches} $::macro_roots {
        set slew [tcl::mathfunc::max {*}[lmap pin [::branch_pins $branches] { get_property $pin slew_max }]]
        set result [concat [::macro_slacks $net_name] $slew]
        dict set delay_results $net_name $delays $result
        lassign $result buffers failing write_setup read_setup
        puts [format "Clock tree: %-12s step %d, %4d inputs miss hold, about %5d hold buffers, worst setup %6.1f write %6.1f read, branch slew %5.1f" \
                  $net_name $delays $failing $buffers $write_setup $read_setup $slew]
    }
}

# Keep the chosen step and take the later buffers out again
# A step counts only where its branch slew is within 90% of the limit in the estimate: bank 3's branches straight
# on its gate net read 73 ps once routed at 95%, and 80% left two banks on steps that need some 3,600 hold buffers.
dict for {net_name branches} $::macro_roots {
    set best_setup -1e9
    dict for {delays result} [dict get $delay_results $net_name] {
        set best_setup [expr {max($best_setup, min([lindex $result 2], [lindex $result 3]))}]
    }
    set floor [expr {min(0.0, $best_setup - 5.0)}]
    set chosen ""
    dict for {delays result} [dict get $delay_results $net_name] {
        lassign $result buffers failing write_setup read_setup slew
        if {min($write_setup, $read_setup) < $floor || $slew > 0.9 * $clock_path_slew} {
            continue
        }
        if {$chosen eq "" || $buffers < $chosen_buffers} {
            set chosen $delays
            set chosen_buffers $buffers
        }
    }
    if {$chosen eq ""} {
        set chosen 1
        set chosen_buffers [lindex [dict get $delay_results $net_name 1] 0]
    }
    for {set delays [expr {$delay_steps - 1}]} {$delays > $chosen} {incr delays -1} {
        if {$delays > 1} {
            set root [[[lindex $branches 0] getNet] getFirstOutput]
            ::remove_clock_buffer [list [[$root getInst] findITerm A]]
        } else {
            ::remove_clock_buffer $branches
        }
    }
    puts "Clock tree: macros below $net_name take step $chosen, about $chosen_buffers hold buffers"
}
estimate_parasitics -placement

# Route the macro clock stubs wide
foreach net $::macro_stubs {
    assign_ndr -ndr clock_wide -net [$net getName]
}
puts "Clock tree: [llength $::macro_stubs] macro clock stubs routed at twice the width and spacing"
foreach {macro_name net_name} $::macro_clock_nets {
    puts [format "  %-55s %6.1f ps" $macro_name [::rise_arrival $macro_name/clk max]]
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
::repair_clock_slew $clock_path_slew
detailed_placement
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
