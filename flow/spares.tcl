# Spare cells

source $::env(FLOW_ROOT)/geometry.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu $::floorplan::dbu

# Cluster contents as role, master and count
# A flop's reset gate is a NOR2 (D = NOR2(reset, next_n)). The library has no two-input multiplexer, so an AO22
# with an inverter on the select serves as one.
set ::spare_core_mix {
    flop SDFHx1_ASAP7_75t_R 1
    reset NOR2x1_ASAP7_75t_R 1
    nand NAND2x1_ASAP7_75t_R 2
    nor NOR2x1_ASAP7_75t_R 2
    aoi21_ AOI21x1_ASAP7_75t_R 1
    oai21_ OAI21x1_ASAP7_75t_R 1
    aoi22_ AOI22x1_ASAP7_75t_R 1
    oai22_ OAI22x1_ASAP7_75t_R 1
    mux AO22x1_ASAP7_75t_R 1
    xor XOR2x1_ASAP7_75t_R 1
    xnor XNOR2x1_ASAP7_75t_R 1
    inv INVx1_ASAP7_75t_R 2
    buf BUFx2_ASAP7_75t_R 1
}
set ::spare_csr_mix {
    aflop SDFHx1_ASAP7_75t_R 4
    flop SDFHx1_ASAP7_75t_R 4
    reset NOR2x1_ASAP7_75t_R 8
    nand NAND2x1_ASAP7_75t_R 2
    nor NOR2x1_ASAP7_75t_R 2
    aoi21_ AOI21x1_ASAP7_75t_R 2
    oai21_ OAI21x1_ASAP7_75t_R 2
    aoi22_ AOI22x1_ASAP7_75t_R 1
    oai22_ OAI22x1_ASAP7_75t_R 1
    mux AO22x1_ASAP7_75t_R 8
    xor XOR2x1_ASAP7_75t_R 1
    xnor XNOR2x1_ASAP7_75t_R 3
    inv INVx1_ASAP7_75t_R 2
    buf BUFx2_ASAP7_75t_R 1
}
# A register of the AXI side out of reach of the CSR clusters gets a core cluster with one aclk flop more
set ::spare_axi_mix [concat $::spare_core_mix {aflop SDFHx1_ASAP7_75t_R 1 areset NOR2x1_ASAP7_75t_R 1}]

# Tied inputs for each tie cell
set ::spare_tie_fanout 12
set ::spare_tie_master TIELOx1_ASAP7_75t_R

# Clock gate of each spare flop role
# The always-on gates pass the clock in every mode, so a spare flop on their trees is clocked like a register of
# the design and lands in the tree with the registers around it.
set ::spare_clock_gates {flop u_cg_always.u_icg aflop u_cg_axi.u_icg}
set ::spare_clock_names {flop clk aflop aclk}

# Occupied intervals of each row: fixed cells and spares already placed
set ::spare_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::spare_rows [list $row [$box xMin] [$box yMin] [$box xMax] [[$row getSite] getWidth]]
}
array set ::spare_taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER} && ![$inst isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach entry $::spare_rows {
        lassign $entry row x0 y0 x1
        if {[$box yMin] <= $y0 && [$box yMax] > $y0 && [$box xMax] > $x0 && [$box xMin] < $x1} {
            lappend ::spare_taken($row) [list [$box xMin] [$box xMax]]
        }
    }
}

# Keep the spares out of the M5 strap columns
# The grid's via stacks from the followpins to every M5 strap close M3 and M4 tracks there, and the global route
# has overflowed in those columns; spare pins there would add to it.
set strap_margin [::floorplan::to_dbu 0.3]
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] < [$box getDX]} {
                continue
            }
            lappend straps [list [expr {[$box xMin] - $strap_margin}] [expr {[$box xMax] + $strap_margin}] [$box yMin] [$box yMax]]
        }
    }
}
foreach entry $::spare_rows {
    lassign $entry row x0 y0 x1
    foreach strap $straps {
        lassign $strap strap_x0 strap_x1 strap_y0 strap_y1
        if {$strap_y0 <= $y0 && $strap_y1 > $y0 && $strap_x1 > $x0 && $strap_x0 < $x1} {
            lappend ::spare_taken($row) [list $strap_x0 $strap_x1]
        }
    }
}
puts "Spares: [llength $straps] M5 strap pieces kept clear"

# Find the free site nearest to a point for a cell of a given width
proc ::spare_slot {x y width} {
    set best {}
    set best_cost inf
    foreach entry $::spare_rows {
        lassign $entry row x0 y0 x1 site
        set dy [expr {abs($y0 - $y)}]
        if {$dy >= $best_cost || $x1 - $x0 < $width} {
            continue
        }
        set taken [expr {[info exists ::spare_taken($row)] ? $::spare_taken($row) : {}}]
        set start [expr {$x0 + round(double($x - $x0) / $site) * $site}]
        set start [expr {min(max($start, $x0), $x1 - $width - ($x1 - $x0 - $width) % $site)}]
        for {set step 0} {$step < 400} {incr step} {
            foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                if {$candidate < $x0 || $candidate + $width > $x1} {
                    continue
                }
                set free 1
                foreach interval $taken {
                    if {$candidate < [lindex $interval 1] && $candidate + $width > [lindex $interval 0]} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set cost [expr {abs($candidate - $x) + $dy}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $row $candidate $y0]
                    }
                    break
                }
            }
            if {$best ne "" && abs($step * $site) > $best_cost} {
                break
            }
        }
    }
    if {$best eq ""} {
        error "no free site for a spare near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
    }
    return $best
}

# Make one cluster around a point, largest cells first, with its inputs tied
proc ::spare_cluster {name x_um y_um mix} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set x [::floorplan::to_dbu $x_um]
    set y [::floorplan::to_dbu $y_um]
    set cells {}
    foreach {role master_name count} $mix {
        set master [$db findMaster $master_name]
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list $role $index $master]
        }
    }
    set cells [lsort -decreasing -command {apply {{a b} {
        expr {[[lindex $a 2] getWidth] - [[lindex $b 2] getWidth]}
    }}} $cells]

    set made {}
    set flops 0
    foreach cell $cells {
        lassign $cell role index master
        set inst [odb::dbInst_create $block $master spare_${name}_${role}$index]
        lassign [::spare_slot $x $y [$master getWidth]] row cell_x cell_y
        $inst setOrient [$row getOrient]
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus FIRM
        lappend ::spare_taken($row) [list $cell_x [expr {$cell_x + [$master getWidth]}]]
        lappend made $inst
        if {[dict exists $::spare_clock_gates $role]} {
            incr flops
            set gate [$block findInst [dict get $::spare_clock_gates $role]]
            [$inst findITerm CLK] connect [[$gate findITerm GCLK] getNet]
            [$inst findITerm SE] connect [[$block findBTerm scan_en] getNet]
            set ::spare_clock([$inst getName]) [list [dict get $::spare_clock_names $role] [$gate getName]]
        }
    }

    # Tie the inputs in groups to tie cells of the cluster
    set inputs {}
    foreach inst $made {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT" || [$iterm getNet] ne "NULL"} {
                continue
            }
            if {[$mterm getName] eq "SI"} {
                continue
            }
            lappend inputs $iterm
        }
    }
    set tie_master [$db findMaster $::spare_tie_master]
    set ties 0
    for {set first 0} {$first < [llength $inputs]} {incr first $::spare_tie_fanout} {
        set tie [odb::dbInst_create $block $tie_master spare_${name}_tie$ties]
        set centre [lindex $inputs [expr {min($first + $::spare_tie_fanout / 2, [llength $inputs] - 1)}]]
        set near [[$centre getInst] getLocation]
        lassign [::spare_slot {*}$near [$tie_master getWidth]] row cell_x cell_y
        $tie setOrient [$row getOrient]
        $tie setLocation $cell_x $cell_y
        $tie setPlacementStatus FIRM
        lappend ::spare_taken($row) [list $cell_x [expr {$cell_x + [$tie_master getWidth]}]]
        set net [odb::dbNet_create $block spare_${name}_tie${ties}_net]
        [$tie findITerm L] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $::spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend made $tie
        incr ties
    }

    # Keep the gates and ties out of every repair
    # The tree builder refuses a don't-touch flop, so the flops are held by their placement status alone.
    foreach inst $made {
        if {![info exists ::spare_clock([$inst getName])]} {
            $inst setDoNotTouch 1
        }
    }
    lappend ::spare_clusters $name $made
    return [llength $made]
}

# Register positions by clock, from the flops that the scan swap made
# Global placement leaves some registers over the macro rows, where the legalizer will move them to the edge of
# the centre band, so they are taken there. Only the rows east of the macros hold cells beside the band.
proc ::spare_registers {} {
    set block [ord::get_db_block]
    set east_x inf
    foreach row [$block getRows] {
        if {[ord::dbu_to_microns [[$row getBBox] yMin]] > $::floorplan::band_y1} {
            set east_x [expr {min($east_x, [ord::dbu_to_microns [[$row getBBox] xMin]])}]
        }
    }
    set registers {}
    foreach clock {clk aclk} {
        foreach pin [all_registers -clock $clock -clock_pins] {
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
                continue
            }
            lassign [$inst getLocation] x y
            set x [ord::dbu_to_microns $x]
            set y [ord::dbu_to_microns $y]
            if {$x < $east_x} {
                set y [expr {min(max($y, $::floorplan::band_y0), $::floorplan::band_y1 - 0.27)}]
            }
            lappend registers [list [$inst getName] $clock $x $y]
        }
    }
    return $registers
}

# Centre of a cluster and the clocks of its flops
proc ::spare_centres {} {
    set centres {}
    foreach {name insts} $::spare_clusters {
        set sum_x 0.0
        set sum_y 0.0
        set clocks {}
        foreach inst $insts {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            if {[info exists ::spare_clock([$inst getName])]} {
                lappend clocks [lindex $::spare_clock([$inst getName]) 0]
            }
        }
        set count [llength $insts]
        lappend centres [list $name [expr {$sum_x / $count / $::floorplan::dbu}] \
                             [expr {$sum_y / $count / $::floorplan::dbu}] [lsort -unique $clocks]]
    }
    return $centres
}

# Distance from each register to the nearest cluster with a flop of its clock
proc ::spare_reach {registers} {
    set centres [::spare_centres]
    set result {}
    foreach register $registers {
        lassign $register name clock x y
        set nearest inf
        foreach centre $centres {
            lassign $centre cluster cx cy clocks
            if {$clock ni $clocks} {
                continue
            }
            set nearest [expr {min($nearest, abs($cx - $x) + abs($cy - $y))}]
        }
        lappend result [list $nearest {*}$register]
    }
    return [lsort -real -decreasing -index 0 $result]
}

# Centre of a group of registers, by a pattern of their names
proc ::spare_group_centre {pattern} {
    set block [ord::get_db_block]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || ![regexp $pattern [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} {
        error "no register matches $pattern"
    }
    list [expr {$sum_x / $count / $::floorplan::dbu}] [expr {$sum_y / $count / $::floorplan::dbu}] $count
}

set ::spare_clusters {}
set reach $::env(SPARE_REACH)

# Put the CSR clusters around the CSR registers
lassign [::spare_group_centre {^u_csr\.}] csr_x csr_y csr_count
set csr_index 0
foreach {dx dy} {-5 -4 5 -4 -5 4 5 4} {
    ::spare_cluster w$csr_index [expr {$csr_x + $dx}] [expr {$csr_y + $dy}] $::spare_csr_mix
    incr csr_index
}
puts [format "Spares: %d CSR clusters around (%.1f, %.1f), the centre of %d CSR registers" $csr_index $csr_x $csr_y $csr_count]

# Lay a staggered grid of core clusters over the centre band
# Every other row is shifted by half a pitch, so that the reach, a distance along the routing directions, covers
# the band with about half the clusters of a square grid.
set core_index 0
set columns $::env(SPARE_GRID_COLUMNS)
set grid_rows $::env(SPARE_GRID_ROWS)
set pitch_x [expr {($::floorplan::core_x1 - $::floorplan::core_x0) / $columns}]
set pitch_y [expr {($::floorplan::band_y1 - $::floorplan::band_y0) / $grid_rows}]
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$::floorplan::core_x0 + ($column + 0.25 + 0.5 * ($row % 2)) * $pitch_x}]
        set y [expr {$::floorplan::band_y0 + ($row + 0.5) * $pitch_y}]
        ::spare_cluster [format c%02d $core_index] $x $y $::spare_core_mix
        incr core_index
    }
}
puts [format "Spares: %d core clusters on a staggered grid of %d x %d at %.1f x %.1f um" $core_index $columns $grid_rows $pitch_x $pitch_y]

# Put two core clusters in each row strip east of the macros
# The legalizer moves a few retire registers there from the band's east end, out of the grid's reach.
foreach side {north south} {
    set strip_x0 inf
    set strip_y0 inf
    set strip_y1 -inf
    foreach entry $::spare_rows {
        lassign $entry row x0 y0 x1
        set y [expr {$y0 / double($dbu)}]
        if {($side eq "north" && $y < $::floorplan::band_y1) || ($side eq "south" && $y >= $::floorplan::band_y0)} {
            continue
        }
        set strip_x0 [expr {min($strip_x0, $x0 / double($dbu))}]
        set strip_y0 [expr {min($strip_y0, $y)}]
        set strip_y1 [expr {max($strip_y1, $y)}]
    }
    foreach fraction {0.25 0.75} {
        set x [expr {($strip_x0 + $::floorplan::core_x1) / 2}]
        set y [expr {$strip_y0 + $fraction * ($strip_y1 - $strip_y0)}]
        ::spare_cluster [format c%02d $core_index] $x $y $::spare_core_mix
        incr core_index
    }
}
puts "Spares: 4 core clusters east of the macro rows"

# Add a core cluster at the centre of each control unit, unless one stands near
# Dispatch, its links, the return links, the bank write queues and the retire control are where a control fix
# is most likely.
set groups {{^u_dispatch\.} {^u_rob\.u_retire\.}}
foreach link {0 1 2 3 4 5 6 7} {
    lappend groups "^g_dsp\\\\?\\\[$link\\\\?\\\]\\.u_disp_link\\." "^u_rob\\.g_ret\\\\?\\\[$link\\\\?\\\]\\.u_ret_link\\."
}
foreach bank {0 1 2 3} {
    lappend groups "^u_rob\\.g_bank\\\\?\\\[$bank\\\\?\\\]\\.u_bank\\."
}
set added 0
foreach pattern $groups {
    lassign [::spare_group_centre $pattern] x y count
    set nearest inf
    foreach centre [::spare_centres] {
        set nearest [expr {min($nearest, abs([lindex $centre 1] - $x) + abs([lindex $centre 2] - $y))}]
    }
    if {$nearest < $::env(SPARE_UNIT_SPACING)} {
        continue
    }
    ::spare_cluster [format c%02d $core_index] $x $y $::spare_core_mix
    incr core_index
    incr added
}
puts "Spares: $added core clusters at control units of [llength $groups]"

# Add core clusters where a register is still out of reach
# Placement moves registers by a few sites when it legalizes them, so the clusters aim 3 um inside the reach.
set registers [::spare_registers]
set axi_index 0
while {1} {
    set worst [lindex [::spare_reach $registers] 0]
    lassign $worst distance name clock x y
    if {$distance <= $reach - 3.0} {
        break
    }
    if {$clock eq "aclk"} {
        set cluster a$axi_index
        ::spare_cluster $cluster $x $y $::spare_axi_mix
        incr axi_index
    } else {
        set cluster [format c%02d $core_index]
        ::spare_cluster $cluster $x $y $::spare_core_mix
        incr core_index
    }
    set centre [lindex [::spare_centres] end]
    puts [format "Spares: cluster %s added at (%.1f, %.1f) for %s, %.1f um from the nearest" \
              $cluster [lindex $centre 1] [lindex $centre 2] $name $distance]
    if {abs([lindex $centre 1] - $x) + abs([lindex $centre 2] - $y) > $reach - 3.0} {
        error [format "register %s at (%.1f, %.1f) has no free sites within reach" $name $x $y]
    }
}
set reaches [::spare_reach $registers]
set total 0.0
foreach entry $reaches {
    set total [expr {$total + [lindex $entry 0]}]
}
puts [format "Spares: worst register %s at %.1f um from a cluster of its clock, mean %.1f um over %d registers" \
          [lindex $reaches 0 1] [lindex $reaches 0 0] [expr {$total / [llength $reaches]}] [llength $reaches]]

# Count the spares
set count 0
set area 0.0
foreach {name insts} $::spare_clusters {
    foreach inst $insts {
        incr count
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
puts [format "Spares: %d cells in %d clusters, %.1f um2" $count [expr {[llength $::spare_clusters] / 2}] $area]
