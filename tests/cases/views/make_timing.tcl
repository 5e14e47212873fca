# Timing view cases for the timing view check

# Read the case at the corner that the run names
set here [file dirname [file normalize [info script]]]
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corners $::env(CASE_CORNERS)
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    foreach group {INVBUF_RVT_%s_nldm_220122.lib.gz SIMPLE_RVT_%s_nldm_211120.lib.gz SEQ_RVT_%s_nldm_220123.lib} {
        set library $nldm/asap7sc7p5t_[format $group [string toupper $corner]]
        if {[llength $corners] > 1} {
            read_liberty -corner $corner $library
        } else {
            read_liberty $library
        }
    }
}
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog $here/timing_case.v
link_design timing_case
read_sdc $here/timing_case.sdc
set_propagated_clock [all_clocks]

# Write the view of the last corner
if {[llength $corners] > 1} {
    write_timing_model -corner [lindex $corners end] -library_name timing_case $::env(CASE_VIEW)
} else {
    write_timing_model -library_name timing_case $::env(CASE_VIEW)
}

# Drop the writer's stamp line, which names the tool and its build
set handle [open $::env(CASE_VIEW)]
set text [read $handle]
close $handle
regsub {^/\* generated-by:[^\n]*\n} $text {} text
set handle [open $::env(CASE_VIEW) w]
puts -nonewline $handle $text
close $handle
