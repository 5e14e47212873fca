# Scan flop swap

# Swap every rising-edge flop for the scan flop of the same size and threshold
# OpenROAD's scan_replace fails on this platform, and swapMaster needs equal pins, so each flop is made anew
# under its own name with its connections, and SE goes to scan_en. SI stays open until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "no scan flop for $master_name"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# Open the gates that synthesis inferred while scan shifts
# Synthesis ties their test enable low, so the registers behind a closed gate would not shift. Each goes to
# scan_en, as the gates of the clock plan have it, and a tie cell left without loads is removed.
set opened 0
set gates [lsearch -all -inline -glob [lmap inst [$block getInsts] { expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : ""} }] ?*]
foreach inst $gates {
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq "NULL" || [$net getName] eq [$scan_enable getName]} {
        continue
    }
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [[$iterm getInst] getMaster] : [continue]} }]
    if {[llength $drivers] != 1 || ![string match TIELO* [[lindex $drivers 0] getName]]} {
        error "clock gate [$inst getName] has its test enable on [$net getName], which no low tie cell drives"
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr opened
    if {[llength [$net getITerms]] == 1} {
        set tie [[lindex [$net getITerms] 0] getInst]
        odb::dbNet_destroy $net
        odb::dbInst_destroy $tie
    }
}
puts "Scan swap: $opened inferred clock gates opened by scan_en"

# Report flops that have no scan twin
set others 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        puts "Warning: [$inst getName] ([$master getName]) stays out of the scan chains"
        incr others
    }
}
puts "Scan swap: $swapped flops swapped, $others other sequential cells"
