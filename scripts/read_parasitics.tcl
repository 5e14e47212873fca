# Parasitics read on a netlist

# Read the cells and the netlist
foreach library $::env(SPEF_LIBS) {
    read_liberty $library
}
read_verilog $::env(SPEF_NETLIST)
link_design $::env(SPEF_TOP)
puts "nets [llength [get_nets *]]"

# Read the parasitics between marks that the check reads
puts "PARASITICS BEGIN"
read_spef $::env(SPEF_FILE)
puts "PARASITICS END"

# List the drivers left without parasitics, each with the loads on its net
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
        puts "found $count [string map {" " _} $kind]"
        set section $kind
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        set net [get_nets -of_objects [get_pins $name]]
        set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        puts "driver [string map {" " _} $section] $name $loads"
    }
}
