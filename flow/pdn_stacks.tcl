# Followpin via stacks

# Keep the stacks from the followpins to the M5 straps on every other strap of each net
# Each stack lands on M3 and M4 and closes their tracks in the strap's column, where the global route overflowed.
# The followpins carry little of the drop, so half the stacks serve. The macros' own M4 to M5 vias stay.
set block [ord::get_db_block]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}
set removed 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set centres {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]} {
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    set centres [lsort -unique -integer $centres]
    set dropped [dict create]
    set index 0
    foreach centre $centres {
        if {$index % 2 == 1} {
            dict set dropped [expr {$centre / 10}] 1
        }
        incr index
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set bucket [expr {([$box xMin] + [$box xMax]) / 20}]
            if {![dict exists $dropped $bucket] && ![dict exists $dropped [expr {$bucket - 1}]] && ![dict exists $dropped [expr {$bucket + 1}]]} {
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[[$via getBottomLayer] getName] ni {M2 M3 M4}} {
                continue
            }
            set over_macro 0
            foreach macro $macro_boxes {
                if {[$box xMax] > [$macro xMin] && [$box xMin] < [$macro xMax] && [$box yMax] > [$macro yMin] && [$box yMin] < [$macro yMax]} {
                    set over_macro 1
                    break
                }
            }
            if {!$over_macro} {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
    puts "Power grid: $net_name keeps its followpin stacks on [expr {[llength $centres] - [dict size $dropped]}] of [llength $centres] M5 strap columns"
}
puts "Power grid: $removed followpin stack vias removed"
