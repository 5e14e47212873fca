# Block views for one corner

set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)

# Read the routed layout and its extracted parasitics at this corner alone
# With several corners loaded, every timing view gets the slow corner's clock-to-output.
set_thread_count $::env(VIEWS_THREADS)
foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
}
read_db $::env(VIEWS_RESULTS)/6_final.odb
read_spef $::env(VIEWS_RESULTS)/6_final.spef

# Read the functional constraints of this corner without the port drivers
# The timing model would count the driving cell of the clock port into every arc, so the views are written from
# constraints that leave it out.
read_sdc $::env(VIEWS_WORK)/model_$corner.sdc
set_propagated_clock [all_clocks]

# Write the timing view of this corner
write_timing_model -library_name iwan_wpd_$corner $views/iwan_wpd_$corner.lib
puts "Views: wrote iwan_wpd_$corner.lib"

# Write the abstract and the routed netlist without the physical-only cells, once
if {$::env(VIEWS_ABSTRACT)} {
    write_abstract_lef -bloat_occupied_layers $views/iwan_wpd.lef
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $views/iwan_wpd.v
    puts "Views: wrote iwan_wpd.lef and iwan_wpd.v"
}
