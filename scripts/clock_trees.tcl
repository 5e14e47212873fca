# Clock tree figures of a routed layout

proc fail {message} {
  puts "ERROR $message"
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
set def_file [setting CLOCK_DEF ""]
set spef [setting CLOCK_SPEF ""]
set sdc [setting CLOCK_SDC ""]
set mode [setting CLOCK_MODE ""]
set corner [string toupper [setting CLOCK_CORNER ""]]
set report [setting CLOCK_REPORT ""]
set clock_names [setting CLOCK_CLOCKS "clk aclk sens_clk"]
set free_inputs [setting CLOCK_FREE_INPUTS "scan_en"]
set lefs [setting CLOCK_LEFS [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x64.lef \
  $platform/lef/fakeram7_256x32.lef \
  $views/tsense.lef]]
if {[info exists ::env(CLOCK_LIBS)] && $::env(CLOCK_LIBS) ne ""} {
  set libraries $::env(CLOCK_LIBS)
} else {
  # Keep the oldest release of each cell group, which the flow reads: one group has two
  set libraries {}
  set groups {}
  foreach library [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_${corner}_nldm_2*.lib*]] {
    regexp {asap7sc7p5t_(.*)_nldm_} [file tail $library] -> group
    if {$group ni $groups} {
      lappend groups $group
      lappend libraries $library
    }
  }
  lappend libraries $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_256x32.lib \
    $views/tsense_[string tolower $corner].lib
}
foreach file [concat [list $def_file $spef $sdc] $lefs $libraries] {
  if {![file exists $file]} {
    fail "missing file $file"
  }
}
puts "clock trees: mode $mode, corner $corner"

# Read the views, the corner's libraries and the layout
foreach lef $lefs {
  run { read_lef $lef }
}
foreach library $libraries {
  run { read_liberty $library }
}
puts "reading $def_file"
run { read_def $def_file }

# Read the mode's constraints and the parasitics
puts "reading $sdc"
run { read_sdc $sdc }
set_propagated_clock [all_clocks]
puts "reading $spef"
run { read_spef $spef }

# Let the clock through the gates
# The timer passes no clock edge through a gate whose enable or test enable is held at 1, and each mode holds
# scan_en so for some gates. Its case analysis is lifted here; it selects no cell on a clock path.
foreach name $free_inputs {
  set port [get_ports -quiet $name]
  if {[llength $port] && ![catch {unset_case_analysis $port}]} {
    puts "case analysis on $name lifted"
  }
}

# Collect the drivers that the parasitics leave out
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated [dict create]
foreach line [split $annotation "\n"] {
  set words [split [string trim $line]]
  if {[llength $words] == 1 && [lindex $words 0] ne ""} {
    dict set unannotated [lindex $words 0] 1
  }
}

# Latency of a clock pin in ps, midway between its early and late arrival so that the derates cancel
proc latency {pin edge} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
    return ""
  }
  expr {($early + $late) / 2.0 - $edge}
}

proc statistics {values} {
  if {![llength $values]} {
    return [list 0 null null null]
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list [llength $values] [format %.2f [lindex $sorted 0]] [format %.2f $mean] [format %.2f [lindex $sorted end]]
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc output_pins {cell} {
  get_pins -of_objects $cell -filter "direction == output"
}

# Walk each clock from its port to its sinks, through buffers, inverters and gates
# A sink is a register or macro clock pin that the timer gives the clock. Every pin of the tree counts for the
# slew of the gate group below which it lies; pins above the gates count for the trunk.
set clock_reports {}
set pin_file [file rootname $report].pins
set pin_handle [open $pin_file w]
foreach clock_name $clock_names {
  set clock [get_clocks -quiet $clock_name]
  if {![llength $clock]} {
    fail "mode $mode defines no clock $clock_name"
  }
  set period [get_property $clock period]
  set waveform [lmap time [$clock waveform] { sta::time_sta_ui $time }]
  set expected [dict create]
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    dict set expected [get_full_name $pin] 1
  }
  set sources [get_property $clock sources]
  if {![llength $sources]} {
    fail "clock $clock_name has no source port"
  }
  set source_name [get_name [lindex $sources 0]]
  set source_net [[[ord::get_db_block] findBTerm $source_name] getNet]
  if {$source_net eq "NULL"} {
    fail "port $source_name of clock $clock_name drives no net"
  }
  puts "walking $clock_name from port $source_name, [dict size $expected] sinks expected"

  # Queue entries: driven net, group, inversions so far
  set queue [list [list [get_nets [$source_net getName]] "" 0 $source_name]]
  set visited [dict create]
  set tree_pins {}
  set groups [dict create]
  set group_order {}
  set others {}
  set untimed {}
  set nets_unannotated {}
  set reached 0
  while {[llength $queue]} {
    lassign [lindex $queue 0] net group inversions driver
    set queue [lrange $queue 1 end]
    if {[dict exists $unannotated $driver]} {
      lappend nets_unannotated [get_full_name $net]
    }
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set name [get_full_name $pin]
      if {[dict exists $visited $name]} {
        continue
      }
      dict set visited $name 1
      set cell [get_cells -of_objects $pin]
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        fail "pin $name of clock $clock_name has no slew"
      }
      set slot [expr {$group eq "" ? "trunk" : $group}]
      if {![dict exists $groups $slot]} {
        dict set groups $slot [dict create registers {} macros {} slew 0.0 slew_pin ""]
        lappend group_order $slot
      }
      if {$slew > [dict get $groups $slot slew]} {
        dict set groups $slot slew $slew
        dict set groups $slot slew_pin $name
      }
      if {[get_property $cell is_clock_gate]} {
        lappend tree_pins [list $slot $name gate $slew]
        set gate [regsub {\.u_icg$} [get_full_name $cell] ""]
        foreach output [output_pins $cell] {
          set output_net [get_nets -quiet -of_objects $output]
          if {[llength $output_net]} {
            lappend queue [list $output_net $gate $inversions [get_full_name $output]]
          }
        }
      } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        lappend tree_pins [list $slot $name buffer $slew]
        set next [expr {$inversions + [get_property $cell is_inverter]}]
        foreach output [output_pins $cell] {
          set output_net [get_nets -quiet -of_objects $output]
          if {[llength $output_net]} {
            lappend queue [list $output_net $group $next [get_full_name $output]]
          }
        }
      } elseif {[dict exists $expected $name]} {
        set kind [expr {[get_property $cell is_macro] || [get_property $cell is_memory] ? "macros" : "registers"}]
        lappend tree_pins [list $slot $name [string trimright $kind s] $slew]
        incr reached
        set edge [lindex $waveform [expr {$inversions % 2}]]
        set value [latency $pin $edge]
        if {$value eq ""} {
          lappend untimed $name
          continue
        }
        set values [dict get $groups $slot $kind]
        lappend values $value
        dict set groups $slot $kind $values
      } else {
        lappend tree_pins [list $slot $name other $slew]
        lappend others $name
      }
    }
  }
  # Write the slew of every pin of the tree
  foreach entry $tree_pins {
    puts $pin_handle [join [concat [list $clock_name] $entry] "\t"]
  }
  set sorted_pins [lsort -real -decreasing -index 3 $tree_pins]
  set worst_pins [lmap entry [lrange $sorted_pins 0 9] {
    lassign $entry slot name kind slew
    format {{"pin": %s, "kind": %s, "group": %s, "slew": %.2f}} [json_string $name] [json_string $kind] [json_string $slot] $slew
  }]
  set kinds [dict create]
  foreach entry $tree_pins {
    dict incr kinds [lindex $entry 2]
  }
  puts "  $clock_name: [llength $tree_pins] tree pins ([join [lmap {kind count} $kinds { format "%d %s" $count $kind }] ", "])"

  set unreached [expr {[dict size $expected] - $reached}]
  puts [format "  %s: %d sinks reached, %d not reached, %d untimed, %d other loads, %d tree nets without parasitics" \
    $clock_name $reached $unreached [llength $untimed] [llength $others] [llength $nets_unannotated]]
  foreach name [lrange [concat $untimed $others $nets_unannotated] 0 9] {
    puts "    $name"
  }

  # Summarize each group and the whole clock
  set all_registers {}
  set all_macros {}
  set group_reports {}
  foreach slot $group_order {
    set registers [dict get $groups $slot registers]
    set macros [dict get $groups $slot macros]
    lappend all_registers {*}$registers
    lappend all_macros {*}$macros
    lassign [statistics $registers] count minimum mean maximum
    lassign [statistics $macros] macro_count macro_minimum macro_mean macro_maximum
    set spread [expr {$count ? [format %.2f [expr {$maximum - $minimum}]] : "null"}]
    puts [format "  %-26s %6d registers %8s %8s %8s  spread %7s  %3d macros %8s %8s %8s  slew %6.1f" \
      $slot $count $minimum $mean $maximum $spread $macro_count $macro_minimum $macro_mean $macro_maximum \
      [dict get $groups $slot slew]]
    lappend group_reports [format {{"group": %s, "registers": [%s, %s, %s, %s], "spread": %s, "macros": [%s, %s, %s, %s], "slew": %.2f, "slew_pin": %s}} \
      [json_string $slot] $count $minimum $mean $maximum $spread $macro_count $macro_minimum $macro_mean $macro_maximum \
      [dict get $groups $slot slew] [json_string [dict get $groups $slot slew_pin]]]
  }
  lassign [statistics $all_registers] count minimum mean maximum
  lassign [statistics $all_macros] macro_count macro_minimum macro_mean macro_maximum
  set spread [expr {$count ? [format %.2f [expr {$maximum - $minimum}]] : "null"}]
  lappend clock_reports [format {{"clock": %s, "period": %.1f, "expected": %d, "reached": %d, "unreached": %d, "untimed": %d, "other_loads": %d, "unannotated_nets": %d, "registers": [%s, %s, %s, %s], "spread": %s, "macros": [%s, %s, %s, %s], "groups": [%s], "tree_pins": %d, "worst_pins": [%s]}} \
    [json_string $clock_name] $period [dict size $expected] $reached $unreached [llength $untimed] [llength $others] \
    [llength $nets_unannotated] $count $minimum $mean $maximum $spread $macro_count $macro_minimum $macro_mean $macro_maximum \
    [join $group_reports ", "] [llength $tree_pins] [join $worst_pins ", "]]
}

close $pin_handle
puts "wrote $pin_file"

# Write the report
set handle [open $report w]
puts $handle [format {{"mode": %s, "corner": %s, "def": %s, "spef": %s, "sdc": %s, "clocks": [%s]}} \
  [json_string $mode] [json_string [string tolower $corner]] [json_string [file normalize $def_file]] \
  [json_string [file normalize $spef]] [json_string [file normalize $sdc]] [join $clock_reports ",\n"]]
close $handle
puts "wrote $report"
exit 0
