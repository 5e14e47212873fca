# Constraints read on a netlist

# Read the cells, the macros and the netlist
foreach lef $::env(READ_LEFS) {
    read_lef $lef
}
foreach library $::env(READ_LIBS) {
    read_liberty $library
}
read_verilog $::env(READ_NETLIST)
link_design $::env(READ_TOP)

# Read the constraints and time the design once, between marks that the check reads
puts "CONSTRAINTS BEGIN"
read_sdc $::env(READ_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -group_path_count 1 -format end
puts "CONSTRAINTS END"
