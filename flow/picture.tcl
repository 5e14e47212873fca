# Layout picture data

# Read the views and the routed DEF
set platform $::env(FLOW_HOME)/platforms/asap7
set views [file normalize [file dirname [info script]]/../views]
set work [file normalize $::env(PICTURE_WORK)]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $views/tsense.lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# List the clock nets with their clock and gate group
# A net belongs to the group of the clock gate above it, or to its clock's trunk above the gates.
set handle [open $work/clock_nets.txt w]
set clock_nets 0
foreach port {clk aclk sens_clk} {
    set queue [list [list [[$block findBTerm $port] getNet] $port]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net group
        set queue [lrange $queue 1 end]
        puts $handle "[$net getName] $port $group"
        incr clock_nets
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set inputs {}
            set outputs {}
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} {
                    lappend inputs $term
                } elseif {[$term isOutputSignal]} {
                    lappend outputs $term
                }
            }
            if {[string match ICG* [$master getName]]} {
                set next [regsub {\.u_icg$} [string map {\\ {}} [$inst getName]] ""]
            } elseif {![$master isSequential] && ![$master isBlock] && [llength $inputs] == 1 && [llength $outputs] == 1} {
                set next $group
            } else {
                continue
            }
            foreach output $outputs {
                if {[$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $next]
                }
            }
        }
    }
}
close $handle
puts "Picture data: $clock_nets clock nets"

# Route the placed cells afresh with the flow's layer settings
# The router skips nets that already carry wires, so the DEF's wiring is dropped in this session first.
set ::env(FLOW_ROOT) [file dirname [file normalize [info script]]]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
source $::env(FLOW_ROOT)/grt_pre.tcl
global_route -allow_congestion -verbose

# Write the congestion of each routing cell
# The map is filled only once the layout view has drawn it, so one image is drawn first.
set die [$block getDieArea]
set area [lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $corner }]
gui::set_display_controls "*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $area -width 500 $work/congestion_view.png
gui::dump_heatmap Routing $work/congestion.csv
puts "Picture data: congestion written to $work/congestion.csv"
