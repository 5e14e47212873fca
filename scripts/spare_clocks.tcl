# Clock arrival of the spare flops against their neighbours

set platform $::env(FLOW_HOME)/platforms/asap7
set views [file normalize [file dirname [info script]]/../views]
set corner [string toupper $::env(SPARE_CORNER)]
set count_near $::env(SPARE_NEIGHBOURS)

# Read the layout, the corner's libraries, the constraints and the parasitics
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $views/tsense.lef
foreach library $::env(SPARE_LIBS) {
    read_liberty $library
}
read_def $::env(SPARE_DEF)
read_sdc $::env(SPARE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPARE_SPEF)
unset_case_analysis [get_ports scan_en]

# Latency of a clock pin, midway between early and late arrival
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        error "no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# Collect the registers' clock pins with their places and clocks
set block [ord::get_db_block]
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [string map {\\ ""} [$inst getName]] $inst
}
set registers {}
set spares {}
foreach clock {clk aclk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name [get_cells -of_objects $pin]]
        set inst [dict get $places [string map {\\ ""} $name]]
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set entry [list $name $clock [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [latency $pin] \
                       [get_property $pin slew_max_rise]]
        if {[string match spare_* $name]} {
            lappend spares $entry
        } else {
            lappend registers $entry
        }
    }
}
puts "spare clocks: [llength $spares] spare flops, [llength $registers] registers at $corner"

# Compare each spare flop with the nearest registers of its clock
set output [open $::env(SPARE_OUT) w]
puts $output "spare\tclock\tlatency_ps\tneighbours\tneighbour_mean_ps\tdifference_ps\tslew_ps"
set differences {}
set worst_slew 0.0
set farthest 0.0
foreach spare $spares {
    lassign $spare name clock x y spare_latency slew
    set near {}
    foreach register $registers {
        lassign $register other other_clock rx ry other_latency
        if {$other_clock eq $clock} {
            lappend near [list [expr {abs($rx - $x) + abs($ry - $y)}] $other_latency]
        }
    }
    set near [lrange [lsort -real -index 0 $near] 0 [expr {$count_near - 1}]]
    set count [llength $near]
    if {$count < $count_near} {
        error "spare flop $name has fewer than $count_near registers of $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $near { lindex $entry 1 }]] / $count}]
    set farthest [expr {max($farthest, [lindex $near end 0])}]
    set difference [expr {$spare_latency - $mean}]
    lappend differences $difference
    set worst_slew [expr {max($worst_slew, $slew)}]
    puts $output [format "%s\t%s\t%.1f\t%d\t%.1f\t%.1f\t%.1f" $name $clock $spare_latency $count $mean $difference $slew]
}
close $output
set sorted [lsort -real $differences]
set mean [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]
puts [format "spare clocks: %s arrival against the %d nearest registers (up to %.1f um away): mean %+.1f ps, from %+.1f to %+.1f ps; worst spare clock pin slew %.1f ps" \
          $corner $count_near $farthest $mean [lindex $sorted 0] [lindex $sorted end] $worst_slew]
