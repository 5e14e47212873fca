# Rehearsal of a metal-only change on the spare cells of a copy of the final layout
#
# The change has no function of its own: it takes the spare cells of one cluster through the steps that a real
# metal-only revision takes, so that their connections, their routing room and the frozen layers can be judged
# on the full layout before a revision needs them. In the cluster REHEARSAL_CLUSTER:
#   inversion:    the spare inverter goes between the D net of the nearest register and that register
#   control fix:  the spare flop captures the reset gate (a NOR2 of the D nets of two more registers), and the
#                 spare NAND2 gates the D input of a fourth register with the flop's output
# No cell is added, moved, resized or removed; only pins change nets and the nets that changed are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_ROOT)/timing_summary.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cluster $::env(REHEARSAL_CLUSTER)

# Time the layout as the flow's ECO does
set ::clock_tree_built 1
source $::env(IWAN_SDC)
set_propagated_clock [all_clocks]

# Spare cells of the cluster from the spare-cell map
set spares {}
set fh [open $::env(REHEARSAL_MAP)]
while {[gets $fh line] >= 0} {
    if {[string match "#*" $line] || [string match "instance,*" $line]} {
        continue
    }
    set fields [split $line ,]
    if {[lindex $fields 2] eq $cluster} {
        dict set spares [lindex $fields 0] [lindex $fields 1]
    }
}
close $fh
if {[dict size $spares] == 0} {
    error "rehearsal: cluster $cluster is not in $::env(REHEARSAL_MAP)"
}
proc spare_cell {spares pattern} {
    foreach name [lsort [dict keys $spares]] {
        if {[string match $pattern $name]} {
            set inst [[ord::get_db_block] findInst $name]
            if {$inst eq "NULL"} {
                error "rehearsal: $name of the map is not in the layout"
            }
            return $inst
        }
    }
    error "rehearsal: no spare cell $pattern"
}
set inv   [spare_cell $spares "spare_${cluster}_inv0"]
set flop  [spare_cell $spares "spare_${cluster}_*flop0"]
set reset [spare_cell $spares "spare_${cluster}_reset0"]
set nand  [spare_cell $spares "spare_${cluster}_nand0"]

# Centre of the cluster
set sx 0
set sy 0
foreach name [dict keys $spares] {
    set box [[$block findInst $name] getBBox]
    incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
}
set cx [expr {$sx / [dict size $spares]}]
set cy [expr {$sy / [dict size $spares]}]
puts [format "rehearsal: cluster %s of %d cells at (%.1f, %.1f) um" $cluster [dict size $spares] \
          [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]

# The clock of the spare flop, which the registers of the change must share
proc pin_clocks {pin} {
    set names {}
    foreach clock [get_property [get_pins $pin] clocks] {
        lappend names [get_name $clock]
    }
    return [lsort -unique $names]
}
set flop_clocks [pin_clocks [$flop getName]/CLK]
puts "rehearsal: spare flop [$flop getName] on [join $flop_clocks { }]"

# The four registers of the design nearest to it on the same clock whose D nets differ and are driven by a logic
# cell
set candidates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "spare_*" $name] || ![string match "SDFH*" [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2 - $cx}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2 - $cy}]
    lappend candidates [list [expr {abs($dx) + abs($dy)}] $inst]
}
set registers {}
set nets {}
foreach candidate [lsort -integer -index 0 $candidates] {
    set inst [lindex $candidate 1]
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [lsearch -exact $nets [$net getName]] >= 0 || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    if {[pin_clocks [$inst getName]/CLK] ne $flop_clocks} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [string match "spare_*" [$driver getName]] || [string match "TIE*" [[$driver getMaster] getName]]} {
        continue
    }
    lappend registers $inst
    lappend nets [$net getName]
    puts [format "rehearsal: register %s at %.1f um, D net %s from %s" [$inst getName] \
              [expr {double([lindex $candidate 0]) / $dbu}] [$net getName] [$driver getName]]
    if {[llength $registers] == 4} {
        break
    }
}
if {[llength $registers] < 4} {
    error "rehearsal: found [llength $registers] registers, need 4"
}
lassign $registers r_inv r_gate r_a r_b

# Start the incremental route with the flow's layers and reserves, before the netlist changes, so that the
# router follows them
source $::env(FLOW_ROOT)/grt_pre.tcl
global_route -start_incremental

set touched {}
proc move_pin {inst pin net} {
    upvar touched touched
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "rehearsal: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    # The spare gates carry a don't-touch mark, which forbids any change of their pins: lift it for the change and
    # set it again, so that no later step sizes or moves a used spare either. Nets keep theirs likewise.
    set marked [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set marks {}
    foreach n [list $old $net] {
        if {$n ne "NULL" && [$n isDoNotTouch]} {
            $n setDoNotTouch 0
            lappend marks $n
        }
    }
    if {$old ne "NULL"} {
        lappend touched [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $marked
    foreach n $marks {
        $n setDoNotTouch 1
    }
    lappend touched [$net getName]
    puts "rehearsal: [$inst getName]/$pin from [expr {$old eq "NULL" ? "open" : [$old getName]}] to [$net getName]"
}
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}

# Inversion: D net -> spare inverter -> register
set d_inv [[$r_inv findITerm D] getNet]
set n_inv [new_net rehearsal_inv]
move_pin $inv A $d_inv
move_pin $inv Y $n_inv
move_pin $r_inv D $n_inv

# Control fix: NOR2 of two D nets -> spare flop; NAND2 of the flop's output and a D net -> register
set n_reset [new_net rehearsal_reset]
move_pin $reset A [[$r_a findITerm D] getNet]
move_pin $reset B [[$r_b findITerm D] getNet]
move_pin $reset Y $n_reset
move_pin $flop D $n_reset
set q [[$flop findITerm QN] getNet]
if {$q eq "NULL"} {
    error "rehearsal: the spare flop's output is on no net (it should be on its scan chain)"
}
set d_gate [[$r_gate findITerm D] getNet]
set n_gate [new_net rehearsal_gate]
move_pin $nand A $q
move_pin $nand B $d_gate
move_pin $nand Y $n_gate
move_pin $r_gate D $n_gate

# Take the wires of every touched net, so that the router lays them again
set touched [lsort -unique $touched]
foreach name $touched {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "rehearsal: [llength $touched] nets to route again: [join $touched { }]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/rehearsal_congestion.rpt

# Detailed routing with the flow's settings
set start [clock seconds]
detailed_route -output_drc $::env(REPORTS_DIR)/rehearsal_drc.rpt -verbose 1
puts "rehearsal: detailed route took [expr {[clock seconds] - $start}] s"
check_antennas -report_file $::env(REPORTS_DIR)/rehearsal_antennas.log

# Time the changed layout
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
::report_corner_timing "after the rehearsal"
foreach pin [list [$r_inv getName]/D [$r_gate getName]/D [$flop getName]/D] {
    puts "rehearsal: setup at the slow corner and hold at the fast corner to $pin"
    report_checks -to $pin -path_delay max -corner slow -format full_clock_expanded -digits 1
    report_checks -to $pin -path_delay min -corner fast -format full_clock_expanded -digits 1
}
puts "rehearsal: worst paths of the layout"
report_checks -path_delay max -corner slow -digits 1
report_checks -path_delay min -corner fast -digits 1

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "rehearsal: wrote 6_1_fill.odb"
