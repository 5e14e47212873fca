# Clock-path slew at every clock tree pin, for one mode and corner

proc finish {status message code} {
  puts "$status $message"
  puts "RESULT $status"
  exit $code
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    finish "CANNOT RUN" "set $name" 2
  }
  return $default
}

set netlist [setting SLEW_NETLIST ""]
set spef [setting SLEW_SPEF ""]
set sdc [setting SLEW_SDC ""]
set mode [setting SLEW_MODE func]
set corner [string toupper [setting SLEW_CORNER SS]]
set top [setting SLEW_TOP iwan_wpd]
foreach file [list $netlist $spef $sdc] {
  if {![file exists $file]} {
    finish "CANNOT RUN" "missing file $file" 2
  }
}

# Take the limit from the SDC's clock-path transition, following the SDC files that it sources, unless one is given
proc sdc_limit {path variables} {
  upvar $variables values
  set limit ""
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line $lines {
    set line [lindex [split $line "#"] 0]
    if {[regexp {^\s*set\s+(\w+)\s+(\d+(?:\.\d+)?)\s*$} $line -> name value]} {
      set values($name) $value
    } elseif {[regexp {^\s*source\s.*?([\w./-]+\.sdc)} $line -> name]} {
      set found [sdc_limit [file join [file dirname $path] $name] values]
      if {$found ne ""} {
        set limit $found
      }
    } elseif {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
      if {[regexp {\s\$(\w+)\s} " $line " -> name] && [info exists values($name)]} {
        set limit $values($name)
      } elseif {[regexp {\s(\d+(?:\.\d+)?)\s} " $line " -> value]} {
        set limit $value
      } else {
        finish "CANNOT RUN" "cannot read the limit of '[string trim $line]' in $path" 2
      }
    }
  }
  return $limit
}
array set sdc_variables {}
set limit [sdc_limit $sdc sdc_variables]
if {[info exists ::env(SLEW_LIMIT)] && $::env(SLEW_LIMIT) ne ""} {
  set limit $::env(SLEW_LIMIT)
}
if {$limit eq ""} {
  finish "NOT APPLICABLE" "$sdc sets no set_max_transition -clock_path" 3
}

# Read the corner's libraries
if {[info exists ::env(SLEW_LIBS)]} {
  set libraries $::env(SLEW_LIBS)
} else {
  set platform [setting FLOW_HOME ""]/platforms/asap7/lib/NLDM
  set views [file normalize [file dirname [info script]]/../views]
  # Keep the oldest release of each cell group, which the flow reads: one group has two
  set libraries {}
  set groups {}
  foreach library [lsort [glob $platform/asap7sc7p5t_*_{RVT,LVT,SLVT}_${corner}_nldm_2*.lib*]] {
    regexp {asap7sc7p5t_(.*)_nldm_} [file tail $library] -> group
    if {$group ni $groups} {
      lappend groups $group
      lappend libraries $library
    }
  }
  lappend libraries $platform/fakeram_256x64.lib $platform/fakeram7_256x32.lib \
    $views/tsense_[string tolower $corner].lib
}
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    finish "CANNOT RUN" $message 2
  }
}

# Read the layout's netlist, the mode's constraints and the parasitics
if {[catch {read_verilog $netlist; link_design $top; read_sdc $sdc} message]} {
  finish "CANNOT RUN" $message 2
}
set_propagated_clock [all_clocks]
if {[catch {read_spef $spef} message]} {
  finish "CANNOT RUN" $message 2
}

# Read the slew at every cell pin that carries a clock
set checked 0
set over {}
set worst 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
  if {[llength [get_property $pin clocks]] == 0} {
    continue
  }
  set slew [get_property $pin slew_max]
  incr checked
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    lappend over [list [get_full_name $pin] $slew]
  }
}
if {$checked == 0} {
  finish "CANNOT RUN" "no pin carries a clock in mode $mode" 2
}
foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
  puts [format "  %-60s %8.1f" [lindex $item 0] [lindex $item 1]]
}
set detail [format "mode %s corner %s: %d clock pins, worst %.1f at %s, limit %s, %d over" \
  $mode $corner $checked $worst $worst_pin $limit [llength $over]]
if {[llength $over] > 0} {
  finish "MISS" $detail 1
}
finish "PASS" $detail 0
