# Bumps and sensor keep-out after the power grid

source $::env(FLOW_ROOT)/bumps.tcl
source $::env(FLOW_ROOT)/sensor_keepout.tcl
source $::env(FLOW_ROOT)/pdn_vias.tcl
source $::env(FLOW_ROOT)/pdn_stacks.tcl
