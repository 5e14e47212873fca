# Clock tree case, functional mode with a clock-path limit below the tree's slew
source [file join [file dirname [info script]] func.sdc]
set_max_transition -clock_path 5 [all_clocks]
