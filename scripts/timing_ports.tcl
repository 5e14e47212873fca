# Port timing of a routed block or of its timing view

proc fail {message} {
    puts "ERROR $message"
    exit 2
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "set $name"
    }
    return $default
}

set role [setting PORTS_ROLE]
set samples [setting PORTS_SAMPLES]
set result [setting PORTS_RESULT]
if {[info commands set_thread_count] ne ""} {
    set_thread_count [setting PORTS_THREADS 1]
}
foreach library [setting PORTS_LIBS] {
    read_liberty $library
}

# Read the flat block with its parasitics and constraints, or the view alone inside a wrapper
if {$role eq "flat"} {
    foreach lef [setting PORTS_LEFS] {
        read_lef $lef
    }
    set design [setting PORTS_DESIGN]
    if {[string match *.def $design]} {
        read_def $design
    } else {
        read_verilog $design
        link_design [setting PORTS_TOP iwan_wpd]
    }
    if {[info exists ::env(PORTS_SPEF)] && $::env(PORTS_SPEF) ne ""} {
        read_spef $::env(PORTS_SPEF)
    }
    read_sdc [setting PORTS_SDC]
    set_propagated_clock [all_clocks]

    # The open timer passes no rising edge through a clock gate whose enable is held at 1, which is what the
    # functional mode does to the always-on gates. Hold the scan enable at its mode's value on the flops alone,
    # so that the gates see a live enable and every register stays clocked.
    if {[info exists ::env(PORTS_SCAN_ENABLE)] && $::env(PORTS_SCAN_ENABLE) ne ""} {
        lassign $::env(PORTS_SCAN_ENABLE) port value
        unset_case_analysis [get_ports $port]
        set scan_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"]
        set_case_analysis $value $scan_pins
        puts "held [llength $scan_pins] flop scan enables at $value in place of port $port"
    }
    set clocks {}
    foreach clock [all_clocks] {
        set fall [sta::time_sta_ui [lindex [$clock waveform] 1]]
        lappend clocks [get_name $clock] [format %.3f [get_property $clock period]] [format %.3f $fall]
    }
} else {
    read_verilog [setting PORTS_WRAPPER]
    link_design [setting PORTS_TOP]
    foreach {name period fall} [setting PORTS_CLOCKS] {
        create_clock -name $name -period $period -waveform [list 0 $fall] [get_ports $name]
    }
    set_propagated_clock [all_clocks]
    set clocks [setting PORTS_CLOCKS]

    # Derate the view's arcs as the block's own constraints derate its cells
    if {[info exists ::env(PORTS_DERATES)] && $::env(PORTS_DERATES) ne ""} {
        read_sdc $::env(PORTS_DERATES)
    }
}

# Time every port from an ideal edge of its clock at the clock port, without uncertainty
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_load [setting PORTS_LOAD] [all_outputs]
set handle [open $samples]
set rows [split [string trim [read $handle]] "\n"]
close $handle
foreach row $rows {
    lassign $row port direction clock
    if {$direction eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $port]
    } else {
        set_output_delay 0 -clock $clock [get_ports $port]
    }
}

# The worst slack of the paths from or to a port that do not run from one port to another
proc worst {side args} {
    set found ""
    foreach path [find_timing_paths {*}$args -path_delay $side -group_path_count 50 -endpoint_path_count 50 -unique_paths_to_endpoint] {
        if {[get_property [get_property $path startpoint] is_port] && [get_property [get_property $path endpoint] is_port]} {
            continue
        }
        set slack [get_property $path slack]
        if {$found eq "" || $slack < $found} {
            set found $slack
        }
    }
    return [expr {$found eq "" ? "none" : $found}]
}

# Slacks of setup and hold at sampled inputs, of late and early arrival at sampled outputs, and of port-to-port paths
set out [open $result w]
puts $out "clocks [join $clocks]"
foreach row $rows {
    lassign $row port direction clock sampled
    if {!$sampled} {
        continue
    }
    if {$direction eq "input"} {
        puts $out "port $port [worst max -from [get_ports $port]] [worst min -from [get_ports $port]]"
    } else {
        puts $out "port $port [worst max -to [get_ports $port]] [worst min -to [get_ports $port]]"
    }
}
foreach side {max min} {
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -to [all_outputs] -path_delay $side -group_path_count 100000 \
                      -endpoint_path_count 1000 -unique_paths_to_endpoint] {
        set from [get_full_name [get_property $path startpoint]]
        set to [get_full_name [get_property $path endpoint]]
        puts $out "through $side $from $to [get_property $path slack]"
    }
}

# Paths from port to port that only test mode opens, which a functional view leaves out
if {$role eq "flat" && [info exists ::env(PORTS_TEST_MODE)] && $::env(PORTS_TEST_MODE) ne ""} {
    lassign $::env(PORTS_TEST_MODE) port value
    set_case_analysis $value [get_ports $port]
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -to [all_outputs] -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1000 -unique_paths_to_endpoint] {
        puts $out "test_through [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
    }
}
close $out
puts "wrote $result"
