# Followpin via stacks

# Keep the stacks from the followpins to the M5 straps on every other strap of each net
# Each stack lands on M3 and M4 and closes their tracks in the strap's column, where the global route overflowed.
# The followpins carry little of the drop, so half the stacks serve. A followpin piece that would keep no stack,
# such as a short row between macro halos, keeps all of its own. The macros' own M4 to M5 vias stay.
set block [ord::get_db_block]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}

proc ::over_macro {box macro_boxes} {
    foreach macro $macro_boxes {
        if {[$box xMax] > [$macro xMin] && [$box xMin] < [$macro xMax] && [$box yMax] > [$macro yMin] && [$box yMin] < [$macro yMax]} {
            return 1
        }
    }
    return 0
}

set removed 0
set kept_pieces 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]

    # Find the strap columns and the followpin pieces
    set centres {}
    set pieces [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer eq "M5" && [$box getDY] > [$box getDX]} {
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
            } elseif {$layer eq "M2" && [$box getDX] > [$box getDY]} {
                dict lappend pieces [expr {([$box yMin] + [$box yMax]) / 20}] [list [$box xMin] [$box xMax]]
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

    # Sort the stack vias and their M3 and M4 landing patches by followpin piece, and note whether each piece
    # keeps a stack
    set stacks [dict create]
    set keeps [dict create]
    set patch_size [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {[[$via getBottomLayer] getName] ni {M2 M3 M4}} {
                    continue
                }
            } elseif {[[$box getTechLayer] getName] ni {M3 M4} || [$box getDX] >= $patch_size || [$box getDY] >= $patch_size} {
                continue
            }
            if {[::over_macro $box $macro_boxes]} {
                continue
            }
            set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set row [expr {([$box yMin] + [$box yMax]) / 20}]
            set piece ""
            foreach key [list $row [expr {$row - 1}] [expr {$row + 1}]] {
                if {![dict exists $pieces $key]} {
                    continue
                }
                foreach span [dict get $pieces $key] {
                    if {$centre_x >= [lindex $span 0] && $centre_x <= [lindex $span 1]} {
                        set piece "$key [lindex $span 0]"
                        break
                    }
                }
                if {$piece ne ""} {
                    break
                }
            }
            if {$piece eq ""} {
                continue
            }
            set bucket [expr {$centre_x / 10}]
            if {[dict exists $dropped $bucket] || [dict exists $dropped [expr {$bucket - 1}]] || [dict exists $dropped [expr {$bucket + 1}]]} {
                dict lappend stacks $piece $box
            } else {
                dict set keeps $piece 1
            }
        }
    }

    # Remove the stacks of the dropped columns on pieces that keep another
    dict for {piece boxes} $stacks {
        if {![dict exists $keeps $piece]} {
            incr kept_pieces
            continue
        }
        foreach box $boxes {
            odb::dbSBox_destroy $box
            incr removed
        }
    }
    puts "Power grid: $net_name keeps its followpin stacks on [expr {[llength $centres] - [dict size $dropped]}] of [llength $centres] M5 strap columns"
}
puts "Power grid: $removed followpin stack vias and landing patches removed; $kept_pieces followpin pieces keep all their stacks"
