# Constraints read on a netlist

# Keep the reports and the marks in the order written
fconfigure stdout -buffering line

# Read the cells, the macros and the netlist
foreach lef $::env(READ_LEFS) {
    read_lef $lef
}
foreach library $::env(READ_LIBS) {
    read_liberty $library
}
read_verilog $::env(READ_NETLIST)
link_design $::env(READ_TOP)

# Read the parasitics
if {[info exists ::env(READ_SPEF)] && $::env(READ_SPEF) ne ""} {
    read_spef $::env(READ_SPEF)
}

# Read the constraints and time the design once, between marks that the check reads
puts "CONSTRAINTS BEGIN"
read_sdc $::env(READ_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -group_path_count 1 -format end
puts "CONSTRAINTS END"

# List register clock pins that miss an arrival of either clock edge
# A clock that reaches a gate whose enable is held at 1 stops there with no edge, which the timer's own check of
# unclocked pins does not count, so each pin's arrivals are read instead.
puts "CLOCK ARRIVALS BEGIN"
set clock_pins [all_registers -clock_pins]
foreach pin $clock_pins {
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
        set arrival [get_property $pin $property]
        if {![string is double -strict $arrival] || [regexp -nocase {inf|nan} $arrival]} {
            puts "unclocked [get_full_name $pin] $property"
            break
        }
    }
}
puts "register clock pins [llength $clock_pins]"
puts "CLOCK ARRIVALS END"

# Run the timer's own checks of unclocked pins and unconstrained endpoints, with their names
puts "NO CLOCK BEGIN"
check_setup -verbose -no_clock
puts "NO CLOCK END"
puts "UNCONSTRAINED BEGIN"
check_setup -verbose -unconstrained_endpoints
puts "UNCONSTRAINED END"
