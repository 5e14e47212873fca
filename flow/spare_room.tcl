# Routing room at the spare clusters

# Read the globally routed layout
file delete -force $::env(SPARE_ROOM_CSV)
read_db $::env(SPARE_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set layers {M2 M3 M4 M5}

# Check that the router left its capacity and usage in the database
# The router stores them for each gcell and layer at the end of every route, incremental ones included. Its usage
# counts blockages and the layer's reserve for the detailed router, so capacity less usage is the router's own
# free track count, negative where a gcell is over its adjusted capacity.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "$::env(SPARE_DB) has no gcell grid: it was not globally routed"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set columns [llength $grid_x]
set rows [llength $grid_y]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
puts "spare_room: gcell grid of $columns x $rows"

# Count the gcells over capacity on every routing layer, to compare with the router's log
set over_all 0
set over_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set over 0
    set capacity_sum 0.0
    for {set x 0} {$x < $columns} {incr x} {
        for {set y 0} {$y < $rows} {incr y} {
            set capacity [$grid getCapacity $layer $x $y]
            set capacity_sum [expr {$capacity_sum + $capacity}]
            if {[$grid getUsage $layer $x $y] > $capacity} {
                incr over
            }
        }
    }
    set name [$layer getName]
    if {[lsearch -exact $layers $name] >= 0 && $capacity_sum <= 0} {
        error "$::env(SPARE_DB) holds no routing capacity on $name"
    }
    if {$over > 0} {
        lappend over_layers "$name $over"
    }
    incr over_all $over
}
puts "spare_room: $over_all gcells over their adjusted capacity ([join $over_layers {, }])"

# Read the spare map
set map [open $::env(SPARE_MAP)]
set header {}
set cells {}
set line_number 0
while {[gets $map line] >= 0} {
    incr line_number
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    set fields [split $line ,]
    if {$header eq ""} {
        set header $fields
        foreach column {instance master cluster x_um y_um orient} {
            if {[lsearch -exact $header $column] < 0} {
                error "$::env(SPARE_MAP): the header has no column $column"
            }
        }
        continue
    }
    if {[llength $fields] != [llength $header]} {
        error "$::env(SPARE_MAP) line $line_number: [llength $fields] fields, the header has [llength $header]"
    }
    set row {}
    foreach column $header value $fields {
        dict set row $column $value
    }
    foreach column {x_um y_um} {
        if {![string is double -strict [dict get $row $column]]} {
            error "$::env(SPARE_MAP) line $line_number: $column is not a number"
        }
    }
    lappend cells $row
}
close $map
if {[llength $cells] == 0} {
    error "$::env(SPARE_MAP) lists no spare cells"
}

# Find each cell's centre
# The map's positions are checked against the layout, so that a map of another run is refused, and the centre
# is taken from the placed cell. A map of planned positions, whose cells the layout does not hold, is read with
# SPARE_MAP_ONLY=1, and each centre then follows from the map's origin and the master's size.
set map_only [expr {[info exists ::env(SPARE_MAP_ONLY)] && $::env(SPARE_MAP_ONLY) eq "1"}]
set missing {}
set moved {}
set clusters {}
foreach row $cells {
    set name [dict get $row instance]
    set master [$db findMaster [dict get $row master]]
    if {$master eq "NULL"} {
        error "$name: the layout's libraries have no master [dict get $row master]"
    }
    set x [expr {round([dict get $row x_um] * $dbu)}]
    set y [expr {round([dict get $row y_um] * $dbu)}]
    if {$map_only} {
        set width [$master getWidth]
        set height [$master getHeight]
        if {[lsearch {R90 R270 MXR90 MYR90} [dict get $row orient]] >= 0} {
            lassign [list $height $width] width height
        }
        set centre [list [expr {$x + $width / 2.0}] [expr {$y + $height / 2.0}]]
    } else {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend missing $name
            continue
        }
        lassign [$inst getLocation] inst_x inst_y
        if {abs($inst_x - $x) > 1 || abs($inst_y - $y) > 1} {
            lappend moved $name
        }
        set box [$inst getBBox]
        set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    dict lappend clusters [dict get $row cluster] $centre
}
if {[llength $missing] > 0} {
    error "the layout lacks [llength $missing] of the map's cells: [lrange $missing 0 4]"
}
if {[llength $moved] > 0} {
    error "[llength $moved] of the map's cells stand elsewhere in the layout: [lrange $moved 0 4]"
}
if {$map_only} {
    puts "spare_room: [llength $cells] cells in [dict size $clusters] clusters, positions from the map alone"
} else {
    puts "spare_room: [llength $cells] cells in [dict size $clusters] clusters, all at their mapped positions"
}

# Sum capacity and usage over the gcell of each cluster's centre and its eight neighbours
set out [open $::env(SPARE_ROOM_CSV) w]
puts $out "# generated by flow/spare_room.tcl"
puts $out "# database $::env(SPARE_DB)"
puts $out "# map $::env(SPARE_MAP)"
set directions {}
foreach name $layers {
    lappend directions "$name=[string tolower [[$tech findLayer $name] getDirection]]"
}
puts $out "# directions [join $directions { }]"
puts $out "# over_capacity $over_all"
set columns_out {cluster cells x_um y_um gcell_x gcell_y gcell_w_um gcell_h_um gcells}
foreach name $layers {
    lappend columns_out ${name}_capacity ${name}_usage ${name}_free
}
puts $out [join $columns_out ,]
foreach cluster [lsort [dict keys $clusters]] {
    set points [dict get $clusters $cluster]
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0] / [llength $points]}]
        set y [expr {$y + [lindex $point 1] / [llength $points]}]
    }
    set centre_x [$grid getXIdx [expr {round($x)}]]
    set centre_y [$grid getYIdx [expr {round($y)}]]
    set gcell_w [expr {([lindex $grid_x [expr {$centre_x + 1}]] - [lindex $grid_x $centre_x]) / double($dbu)}]
    set gcell_h [expr {([lindex $grid_y [expr {$centre_y + 1}]] - [lindex $grid_y $centre_y]) / double($dbu)}]
    set values [list $cluster [llength $points] [format %.3f [expr {$x / $dbu}]] [format %.3f [expr {$y / $dbu}]] \
                    $centre_x $centre_y [format %.3f $gcell_w] [format %.3f $gcell_h]]

    # Clip the window at the die edge
    set window {}
    for {set gx [expr {$centre_x - 1}]} {$gx <= $centre_x + 1} {incr gx} {
        for {set gy [expr {$centre_y - 1}]} {$gy <= $centre_y + 1} {incr gy} {
            if {$gx >= 0 && $gx < $columns && $gy >= 0 && $gy < $rows} {
                lappend window [list $gx $gy]
            }
        }
    }
    lappend values [llength $window]

    foreach name $layers {
        set layer [$tech findLayer $name]
        set capacity 0.0
        set usage 0.0
        foreach gcell $window {
            lassign $gcell gx gy
            set capacity [expr {$capacity + [$grid getCapacity $layer $gx $gy]}]
            set usage [expr {$usage + [$grid getUsage $layer $gx $gy]}]
        }
        lappend values [format %.10g $capacity] [format %.10g $usage] [format %.10g [expr {$capacity - $usage}]]
    }
    puts $out [join $values ,]
}
close $out
puts "spare_room: wrote $::env(SPARE_ROOM_CSV)"
