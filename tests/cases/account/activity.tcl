set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(a)" {2e+08 0.5}
set "::so::activity(clkbuf_0_clk.A)" {2e+09 0.5}
set "::so::activity(clkbuf_0_clk.Y)" {2e+09 0.5}
set "::so::activity(u_core.state\$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(u_core.state\$_DFF_P_.D)" {2e+08 0.5}
set "::so::activity(u_core.state\$_DFF_P_.QN)" {2e+08 0.5}
set "::so::activity(u_core.state\$_DFF_P_.SE)" {0 0}
set "::so::activity(u_core.state\$_DFF_P_.SI)" {0 0}
set "::so::activity(u_core.idle\$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(u_core.idle\$_DFF_P_.D)" {0 1}
set "::so::activity(u_core.idle\$_DFF_P_.QN)" {0 1}
set "::so::activity(u_core.idle\$_DFF_P_.SE)" {0 0}
set "::so::activity(u_core.idle\$_DFF_P_.SI)" {0 0}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
