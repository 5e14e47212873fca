# Offset case with 4 ps of hold from clk to aclk

source [file join [file dirname [info script]] offset_case.sdc]

# Take 36 ps more hold margin on the crossing, which leaves about 4 ps of its 40 ps of slack
set_clock_uncertainty -hold 44 -from [get_clocks clk] -to [get_clocks aclk]
