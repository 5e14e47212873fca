# After global placement

source $::env(FLOW_ROOT)/spares.tcl
source $::env(FLOW_ROOT)/scan_stitch.tcl
source $::env(FLOW_ROOT)/spare_map.tcl
source $::env(FLOW_ROOT)/port_buffers.tcl
