# Offset of aclk against clk, one corner

proc fail {message} {
  puts "CANNOT RUN $message"
  puts "RESULT CANNOT RUN"
  exit 2
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "set $name"
  }
  return $default
}

proc run {script} {
  if {[catch {uplevel 1 $script} message]} {
    fail $message
  }
}

set platform [setting FLOW_HOME ""]/platforms/asap7
set views [file normalize [file dirname [info script]]/../views]
set netlist [setting OFFSET_NETLIST ""]
set spef [setting OFFSET_SPEF ""]
set sdc [setting OFFSET_SDC ""]
set corner [string toupper [setting OFFSET_CORNER ""]]
set result [setting OFFSET_RESULT ""]
set top [setting OFFSET_TOP iwan_wpd]
set shifts [setting OFFSET_SHIFTS "0 10 -10"]
lassign [setting OFFSET_CLOCKS "clk aclk"] master shifted
lassign [setting OFFSET_SCAN_ENABLE "scan_en 0"] scan_port scan_value
set lefs [setting OFFSET_LEFS [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x64.lef \
  $platform/lef/fakeram7_256x32.lef \
  $views/tsense.lef]]
set libraries [setting OFFSET_LIBS ""]
foreach file [concat [list $netlist $spef $sdc] $lefs $libraries] {
  if {![file exists $file]} {
    fail "missing file $file"
  }
}
if {[info commands set_thread_count] ne ""} {
  set_thread_count [setting OFFSET_THREADS 1]
}
puts "aclk offset: corner $corner, shifts $shifts ps of $shifted against $master"

# Read the corner's libraries and the routed netlist
foreach library $libraries {
  run { read_liberty $library }
}
foreach lef $lefs {
  run { read_lef $lef }
}
puts "reading $netlist"
run { read_verilog $netlist }
run { link_design $top }

# Read the parasitics and count the loaded nets that they leave out
puts "reading $spef"
run { read_spef $spef }
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set loaded {}
set dangling 0
foreach line [split $annotation "\n"] {
  set words [split [string trim $line]]
  if {[llength $words] != 1 || [lindex $words 0] eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet [lindex $words 0]]]
  if {![llength $net]} {
    set net [get_nets -quiet -of_objects [get_ports -quiet [lindex $words 0]]]
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$loads} {
    lappend loaded [lindex $words 0]
  } else {
    incr dangling
  }
}
puts "[llength $loaded] loaded and $dangling unloaded drivers without parasitics"

# Hold the scan enable on the flops alone while the constraints are read
# The timer passes no rising edge through a clock gate whose enable is held at 1, and the always-on gates take the
# inverted scan enable as theirs. A case on the port would leave their registers unclocked, and the port budgets,
# which the constraints take from the mean clock arrival at the registers, would then count without them.
set scan_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"]
rename set_case_analysis set_case_analysis_as_read
proc set_case_analysis {value objects} {
  set kept {}
  foreach pin [sta::get_port_pins_error pins $objects] {
    if {[get_full_name $pin] eq $::scan_port} {
      if {$value ne $::scan_value} {
        fail "the constraints hold $::scan_port at $value, not at $::scan_value"
      }
      if {[llength $::scan_pins]} {
        set_case_analysis_as_read $value $::scan_pins
      }
      set ::scan_held 1
      puts "held [llength $::scan_pins] flop scan enables at $value in place of port $::scan_port"
    } else {
      lappend kept $pin
    }
  }
  if {[llength $kept]} {
    set_case_analysis_as_read $value $kept
  }
}
set ::scan_held 0
set ::clock_tree_built 1
puts "reading $sdc"
set status [catch {read_sdc $sdc} message]
rename set_case_analysis ""
rename set_case_analysis_as_read set_case_analysis
if {$status} {
  fail $message
}
set_propagated_clock [all_clocks]

# Drop paths from the scan enable, which the mode holds and only the flops see held here
if {$::scan_held} {
  set_false_path -from [get_ports $scan_port]
}
foreach clock [list $master $shifted] {
  if {![llength [get_clocks -quiet $clock]]} {
    fail "$sdc defines no clock $clock"
  }
}

# Mean clock arrival at the registers of a clock, midway between early and late
proc mean_arrival {clock} {
  set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  set values {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late] && abs($early) < 1e6 && abs($late) < 1e6} {
      lappend values [expr {($early + $late) / 2.0 - $edge}]
    }
  }
  if {![llength $values]} {
    return [list none 0]
  }
  list [format %.3f [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]] [llength $values]
}

# Worst slack of a set of paths, with the number of endpoints searched and the worst path's ends
proc worst {side endpoints args} {
  set found ""
  set start -
  set end -
  set paths [find_timing_paths {*}$args -path_delay $side -group_path_count $endpoints -endpoint_path_count 1 \
               -unique_paths_to_endpoint]
  foreach path $paths {
    set slack [get_property $path slack]
    if {$found eq "" || $slack < $found} {
      set found $slack
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
    }
  }
  if {$found eq ""} {
    return [list none 0 - -]
  }
  list [format %.3f $found] [llength $paths] $start $end
}

set out [open $result w]
set paths_file [open [setting OFFSET_PATHS [file rootname $result]_paths.rpt] w]
puts $out "corner $corner"
puts $out "unannotated [llength $loaded] $dangling [expr {[llength $loaded] ? [join [lrange $loaded 0 4] ,] : "-"}]"
foreach clock [list $master $shifted] {
  puts $out "arrival read $clock [join [mean_arrival $clock]]"
}

# Shift the second clock at its port by each offset and time the paths between the clocks and all paths
# A source latency moves every edge of the clock at its port, early and late alike, and leaves the edge pairs
# between the two clocks as they are, where a changed waveform would let the timer pair other edges. It replaces any
# source latency that the constraints set on the clock, which the arrivals as read show.
foreach shift $shifts {
  run { set_clock_latency -source $shift [get_clocks $shifted] }
  foreach clock [list $master $shifted] {
    lassign [mean_arrival $clock] mean count
    puts $out "arrival $shift $clock $mean $count"
    puts [format "shift %+d ps: %s mean clock arrival %s ps at %d registers" $shift $clock $mean $count]
  }
  foreach side {max min} {
    set kind [expr {$side eq "max" ? "setup" : "hold"}]
    foreach {from to} [list $master $shifted $shifted $master all all] {
      set between {}
      set searched "path groups"
      if {$from ne "all"} {
        set between [list -from [get_clocks $from] -to [get_clocks $to]]
        set searched endpoints
      }
      set found [worst $side [expr {[llength $between] ? 100000 : 1}] {*}$between]
      set report [list report_checks -path_delay $side {*}$between -format full_clock_expanded]
      sta::with_output_to_variable text $report
      if {[lindex $found 0] ne "none" && ![string match *slack* $text]} {
        fail "no path report for $kind from $from to $to"
      }
      puts $paths_file [format "==== shift %+d ps, %s from %s to %s\n%s" $shift $kind $from $to $text]
      puts $out "slack $shift $kind $from $to [join $found]"
      puts [format "shift %+d ps: %s from %s to %s: worst %s ps over %d %s" $shift $kind $from $to \
              [lindex $found 0] [lindex $found 1] $searched]
    }
  }
}
close $out
close $paths_file
puts "wrote $result"
exit 0
