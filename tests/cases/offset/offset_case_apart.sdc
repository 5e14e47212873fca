# Offset case with the two clocks declared apart

source [file join [file dirname [info script]] offset_case.sdc]

# Declare the clocks asynchronous, which leaves no path between them to time
set_clock_groups -asynchronous -group [get_clocks clk] -group [get_clocks aclk]
