# Hand-off constraints for one mode and corner

# Turn the flow's constraints into plain ones for one mode: keep the branches of that mode, leave out the
# sign-off helper, and give each port budget that counts from the mean clock arrival as a number against the
# clock at its port. Any use of the helper that this does not recognize stops the run.
namespace eval ::handoff {
    variable means {}
    variable periods {}
    variable pin_case 1
    variable scan_query {[get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"]}
}

# Split a script into its commands, each with the comment lines above it
proc ::handoff::commands {text} {
    set found {}
    set comment {}
    set command ""
    foreach line [split $text "\n"] {
        if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
            lappend comment $line
            continue
        }
        append command $line "\n"
        if {[info complete $command]} {
            lappend found [list $comment [string trimright $command]]
            set comment {}
            set command ""
        }
    }
    if {[string trim $command] ne ""} {
        error "unfinished command at the end: [string range $command 0 60]"
    }
    lappend found [list $comment ""]
    return $found
}

# Rewrite one command, or the branch of an if that the mode takes
proc ::handoff::resolve {comment command mode} {
    variable means
    variable periods
    variable pin_case
    set body [string trim $command]

    # Branch by mode
    if {[regexp {^if\s} $body]} {
        set chosen ""
        set words [lrange $body 1 end]
        set condition [lindex $words 0]
        set branch [lindex $words 1]
        set words [lrange $words 2 end]
        while 1 {
            if {[::handoff::holds $condition $mode]} {
                set chosen $branch
                break
            }
            if {[lindex $words 0] eq "elseif"} {
                set condition [lindex $words 1]
                set branch [lindex $words 2]
                set words [lrange $words 3 end]
            } elseif {[lindex $words 0] eq "else"} {
                set chosen [lindex $words 1]
                break
            } else {
                break
            }
        }
        set inner [::handoff::script $chosen $mode]
        set kept [lmap line $comment {string trimleft $line}]
        if {[string trim $inner] ne ""} {
            lappend kept $inner
        }
        return $kept
    }

    # Leave out the helper and take the clock that each budget variable names
    if {[regexp {^source\s+(\S+)} $body -> path]} {
        if {[file tail $path] ne "sdc.tcl"} {
            error "the constraints source $path, which the hand-off cannot carry"
        }
        return {}
    }
    if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $body -> name clock]} {
        if {![dict exists $means $clock]} {
            error "no mean clock arrival was measured for $clock"
        }
        dict set ::handoff::budget_clocks $name $clock
        return {}
    }

    # Budgets against the mean arrival become numbers against the clock at its port
    if {[regexp {^(set_(input|output)_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(-?[0-9.]+)\s+(.+)$} $body \
            -> verb direction name side value targets]} {
        if {![dict exists $::handoff::budget_clocks $name]} {
            error "unknown budget clock variable \$$name"
        }
        set clock [dict get $::handoff::budget_clocks $name]
        set arrival [dict get $means $clock]
        set number [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
        set body [format "%s -clock %s -%s %.2f %s" $verb $clock $side $number $targets]
    } elseif {[regexp {\{\*\}\$|at_mean_arrival|\$mode} $body]} {
        error "cannot resolve: $body"
    }

    # Hold the scan enable on the scan flops rather than at its port
    if {$pin_case && [regexp {^set_case_analysis\s+([01])\s+\[get_ports\s+scan_en\]$} $body -> value]} {
        set body "set_case_analysis $value [::handoff::scan_pins $value]"
    }

    # A divided clock from outside the block is declared at its own port
    if {[regexp {^create_generated_clock\s+-name\s+(\w+)\s+-source\s+\[get_ports\s+(\w+)\]\s+-divide_by\s+(\d+)\s+(\[get_ports\s+\w+\])$} \
            $body -> name master divisor target]} {
        if {![dict exists $periods $master]} {
            error "generated clock $name comes before its master $master"
        }
        set period [expr {[dict get $periods $master] * $divisor}]
        lappend comment "# It is declared at its port with the edges that the divider gives, because the divider lies outside" \
            "# the block and a generated clock there would have no path from its master."
        set body [format "create_clock -name %s -period %g -waveform {0 %g} %s" $name $period [expr {$period / 2}] $target]
    }
    if {[regexp {^create_clock\s+-name\s+(\w+)\s+-period\s+([0-9.]+)\s} $body -> name period]} {
        dict set periods $name $period
    }
    return [concat [lmap line $comment {string trimleft $line}] [list $body]]
}

# Check that every SE pin of the scan flops follows scan_en, and give the query that finds them
# The port's case, read with the flow's constraints, has already reached these pins through the scan enable tree, so a
# pin at another value is on an inverted or separate net and would be held at the wrong value.
proc ::handoff::scan_pins {value} {
    variable scan_query
    set pins [subst $scan_query]
    if {![llength $pins]} {
        error "the query of scan flop SE pins finds none"
    }
    set astray {}
    foreach pin $pins {
        if {[sta::pin_sim_logic_value $pin] ne $value} {
            lappend astray [get_full_name $pin]
        }
    }
    if {[llength $astray]} {
        error "[llength $astray] scan flop SE pins do not follow scan_en at $value, such as [lrange $astray 0 2]"
    }
    puts "Views: scan_en held at $value on [llength $pins] scan flop SE pins"
    return $scan_query
}

# True when a branch condition holds in the mode
proc ::handoff::holds {condition mode} {
    set judge [interp create -safe]
    $judge eval [list set mode $mode]
    set result [$judge eval [list expr $condition]]
    interp delete $judge
    return $result
}

# Resolve every command of a script
proc ::handoff::script {text mode} {
    set lines {}
    foreach item [::handoff::commands $text] {
        lassign $item comment command
        if {$command eq ""} {
            lappend lines {*}[lmap line $comment {string trimleft $line}]
            continue
        }
        lappend lines {*}[::handoff::resolve $comment $command $mode]
    }
    return [string trim [join $lines "\n"] "\n"]
}

# Write the constraints of one mode with the measured mean arrivals, and optionally without port drivers or with the
# scan enable's case left at its port
proc ::handoff::write {source target mode corner arrivals {drivers 1} {pins 1}} {
    variable means $arrivals
    variable periods {}
    variable pin_case $pins
    set ::handoff::budget_clocks {}
    set handle [open $source]
    set text [read $handle]
    close $handle
    regsub {^#[^\n]*\n\s*} $text "" text
    set body [::handoff::script $text $mode]
    if {!$drivers} {
        set body [join [lsearch -all -inline -not -regexp [split $body "\n"] {^\s*set_driving_cell\s}] "\n"]
    }
    if {$pins && [regexp -line {^\s*set_case_analysis\s.*scan_en.*$} $body line]} {
        error "the case of scan_en is left at its port: $line"
    }
    set summary [join [lmap {clock time} $means {format "%.2f ps for %s" $time $clock}] " and "]
    set handle [open $target w]
    puts $handle "# Iwan-WPD constraints, mode $mode, corner $corner"
    puts $handle ""
    puts $handle "# Written by flow/views_sdc.tcl from constraints/flow.sdc on the routed block. Port budgets count"
    puts $handle "# from the mean clock arrival at the registers, here $summary,"
    puts $handle "# so each stands as a number against the clock at its port."
    if {$pins} {
        puts $handle "# scan_en is held on the SE pins of the scan flops rather than at its port, because a case on the port"
        puts $handle "# holds the enable of the always-on clock gates at 1, and in shift mode that of every gate, and the open"
        puts $handle "# timer passes no clock edge through a gate whose enable is held at 1."
    }
    puts $handle ""
    puts $handle $body
    close $handle
    puts "Views: wrote $target"
}

# Read the routed block at one corner
set_thread_count $::env(VIEWS_THREADS)
foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
}
read_db $::env(VIEWS_RESULTS)/6_final.odb
read_spef $::env(VIEWS_RESULTS)/6_final.spef

# Measure the mean arrival of each budget clock under the flow's constraints of this mode
set constraints [file normalize [file dirname [info script]]/../constraints/flow.sdc]
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set ::clock_tree_built 1
source $constraints
set_propagated_clock [all_clocks]
set handle [open $constraints]
set clocks [regexp -all -inline -- {at_mean_arrival\s+\w+} [read $handle]]
close $handle
set arrivals {}
foreach item $clocks {
    set clock [lindex $item 1]
    if {[dict exists $arrivals $clock]} {
        continue
    }
    set arrival [mean_clock_arrival $clock]
    if {$arrival <= 0} {
        error "no clock tree arrival for $clock at $corner"
    }
    dict set arrivals $clock $arrival
    puts [format "Views: mean arrival of %s at %s in mode %s is %.2f ps" $clock $corner $mode $arrival]
}

# Write the hand-off constraints, and for the functional mode the copy without drivers that the timing view needs
# The copy keeps the scan enable's case at the port, because the layout tool passes the clock through the always-on
# gates under it and the timing view is written there.
set corner_name [string toupper $corner]
::handoff::write $constraints $::env(VIEWS_DIR)/iwan_wpd_${mode}_$corner.sdc $mode $corner_name $arrivals
if {$mode eq "func"} {
    ::handoff::write $constraints $::env(VIEWS_WORK)/model_$corner.sdc $mode $corner_name $arrivals 0 0
}
