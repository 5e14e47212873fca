# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Collect the scan flops of a clock, a synchronizer's stages kept together in stage order
# A unit is {x y flops}; a synchronizer goes by its first stage, so no chain ends inside one.
proc ::scan_units {clock} {
    set block [ord::get_db_block]
    set units {}
    array set syncs {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set name [$inst getName]
        if {[regexp {^(.*sync[^.]*)\.stage\\?\[(\d+)\\?\]} $name -> prefix stage]} {
            lappend syncs($prefix) [list $stage $inst]
            continue
        }
        lappend units [list {*}[$inst getLocation] [list $inst]]
    }
    foreach prefix [array names syncs] {
        set stages [lmap entry [lsort -integer -index 0 $syncs($prefix)] { lindex $entry 1 }]
        lappend units [list {*}[[lindex $stages 0] getLocation] $stages]
    }
    return $units
}

# Split units into chains of equal length by rows of the die, each chain running east and back west
proc ::scan_chains {units count} {
    set units [lsort -integer -index 1 $units]
    set per_chain [expr {int(ceil([llength $units] / double($count)))}]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set band [lrange $units [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        set half [expr {[llength $band] / 2}]
        set outward [lsort -integer -index 0 [lrange $band 0 [expr {$half - 1}]]]
        set back [lsort -integer -decreasing -index 0 [lrange $band $half end]]
        set flops {}
        foreach unit [concat $outward $back] {
            lappend flops {*}[lindex $unit 2]
        }
        lappend chains $flops
    }
    return $chains
}

# Wire one chain from its scan_in port to its scan_out port
# The scan flops have only QN, so every link inverts; the scan_out port leaves its tie cell for the last flop.
proc ::scan_stitch {flops index} {
    set block [ord::get_db_block]
    set previous [[$block findBTerm scan_in\[$index\]] getNet]
    foreach flop $flops {
        set ::scan_chain_of([$flop getName]) $index
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_[$flop getId]"]
            [$flop findITerm QN] connect $previous
        }
    }
    set port [$block findBTerm scan_out\[$index\]]
    set tied [$port getNet]
    foreach iterm [$tied getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
        }
    }
    $port connect $previous
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
        odb::dbNet_destroy $tied
    }
}

# Build 15 chains on clk and one on aclk
set core_chains [::scan_chains [::scan_units clk] 15]
set csr_chains [::scan_chains [::scan_units aclk] 1]
set index 0
foreach flops [concat $core_chains $csr_chains] {
    ::scan_stitch $flops $index
    puts "Scan chain $index: [llength $flops] flops"
    incr index
}
