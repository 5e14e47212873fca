# Threshold recovery on the routed layout

# Step cells up in threshold where the extracted slack at both corners allows
# Where a path has room, an SLVT or LVT cell only adds leakage and internal power. The masters of one cell in
# the three thresholds share their footprint and pins, so the swap needs no new placement or routing.
proc ::worst {side} {
    sta::worst_slack_cmd $side
}

# Keep every corner's worst setup slack at its routed value or at the floor, whichever is lower
# Slower cells on the launch side only delay data, so hold slack can only grow; it is checked all the same.
set setup_start [::worst max]
set hold_start [::worst min]
set floor_ps [expr {$::env(VT_RECOVERY_FLOOR) * 1e-12}]
set setup_floor [expr {min($setup_start, $floor_ps)}]
set hold_floor [expr {min($hold_start, 0.0)}]
puts [format "Recovery: routed setup slack %.1f ps, hold slack %.1f ps, setup floor %.1f ps" \
          [expr {$setup_start * 1e12}] [expr {$hold_start * 1e12}] [expr {$setup_floor * 1e12}]]

# Name the cell one threshold step up
proc ::target_master {master_name step} {
    if {$step eq "SL>R" && [regsub {_ASAP7_75t_SL$} $master_name {_ASAP7_75t_R} target]} { return $target }
    if {$step eq "L>R" && [regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_R} target]} { return $target }
    if {$step eq "SL>L" && [regsub {_ASAP7_75t_SL$} $master_name {_ASAP7_75t_L} target]} { return $target }
    return ""
}

proc ::pin_slack {pin} {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} { return 1.0 }
    # Properties come in the user's time unit, and the worst slacks in seconds
    return [sta::time_ui_sta $slack]
}

# Worst slack through the cell and through the nets that it loads
# A cell's input pin loads its driver, so a path that only passes that driver still feels the swap.
proc ::cell_slack {cell} {
    set worst 1.0
    foreach pin [get_pins -of_objects $cell] {
        if {[llength [get_property $pin clocks]]} { return -1.0 }
        set worst [expr {min($worst, [::pin_slack $pin])}]
        if {[get_property $pin direction] eq "input"} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} { continue }
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set worst [expr {min($worst, [::pin_slack $driver])}]
            }
        }
    }
    return $worst
}

# Swap in rounds from the largest slack down, and take back the cells of paths that fall below the floor
set swaps [dict create SL>R 0 L>R 0 SL>L 0]
foreach {step threshold_ps} {SL>R 120 L>R 120 SL>R 60 L>R 60 SL>L 60 SL>R 35 L>R 35 SL>L 35} {
    set threshold [expr {$threshold_ps * 1e-12}]
    set suffix [expr {[string match SL* $step] ? "SL" : "L"}]
    set batch {}
    foreach cell [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_$suffix" *] {
        set old [get_property $cell ref_name]
        if {[regexp {^(FILLER|DECAP|TAPCELL)} $old]} { continue }
        set new [::target_master $old $step]
        if {$new eq "" || [get_lib_cells -quiet */$new] eq ""} { continue }
        if {[::cell_slack $cell] < $threshold} { continue }
        lappend batch [list $cell $old $new]
    }
    # The port buffers are don't-touch, and the database refuses their swap
    set tried $batch
    set batch {}
    set fixed 0
    foreach entry $tried {
        lassign $entry cell old new
        if {[catch {replace_cell $cell [lindex [get_lib_cells */$new] 0]}]} {
            incr fixed
        } else {
            lappend batch $entry
        }
    }
    set kept [llength $batch]
    # Take back the swapped cells whose paths fell under the floor, widening the margin each round
    set round 0
    while {([::worst max] < $setup_floor || [::worst min] < $hold_floor) && $round < 20} {
        incr round
        set margin [expr {$setup_floor + 10e-12 * $round}]
        set back {}
        foreach entry $batch {
            lassign $entry cell old new
            if {[get_property $cell ref_name] eq $new && [::cell_slack $cell] < $margin} { lappend back $entry }
        }
        if {![llength $back]} { break }
        foreach entry $back {
            lassign $entry cell old new
            replace_cell $cell [lindex [get_lib_cells */$old] 0]
        }
        incr kept -[llength $back]
    }
    if {[::worst max] < $setup_floor || [::worst min] < $hold_floor} {
        foreach entry $batch {
            lassign $entry cell old new
            if {[get_property $cell ref_name] eq $new} { replace_cell $cell [lindex [get_lib_cells */$old] 0] }
        }
        set kept 0
    }
    dict incr swaps $step $kept
    puts [format "Recovery: %-5s at %3d ps slack, %5d tried, %4d don't-touch, %5d kept; setup %.1f ps, hold %.1f ps" \
              $step $threshold_ps [llength $tried] $fixed $kept [expr {[::worst max] * 1e12}] [expr {[::worst min] * 1e12}]]
}

::report_corner_timing "after the threshold recovery"
dict for {step count} $swaps { puts "Recovery: $step $count cells" }
