# Spare cell map

set block [ord::get_db_block]
set map_file $::env(RESULTS_DIR)/3_3_spares.csv
set map [open $map_file w]
puts $map "# Spare cells of iwan_wpd as inserted after global placement, written by flow/spare_map.tcl"
puts $map "# Positions are placement origins in um; pins: tie:INSTANCE, open, scan_en, scan, clock:GATE, tie"
puts $map "instance,master,cluster,kind,x_um,y_um,orient,clock,chain,pins"

# Write one row for each spare, cluster by cluster
set rows 0
foreach {cluster insts} $::spare_clusters {
    foreach inst $insts {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set clock -
        set chain -
        set pins {}
        if {[info exists ::spare_clock($name)]} {
            set kind flop
            lassign $::spare_clock($name) clock gate
            if {![info exists ::scan_chain_of($name)]} {
                error "spare flop $name is on no scan chain"
            }
            set chain $::scan_chain_of($name)
        } elseif {[string match TIE* $master]} {
            set kind tie
        } else {
            set kind gate
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$mterm getName]
            set net [$iterm getNet]
            if {$kind eq "tie"} {
                set value tie
            } elseif {$pin in {SI QN} && $kind eq "flop"} {
                set value scan
            } elseif {$pin eq "SE" && $kind eq "flop"} {
                set value scan_en
            } elseif {$pin eq "CLK" && $kind eq "flop"} {
                set value clock:$gate
            } elseif {[$mterm getIoType] eq "OUTPUT"} {
                if {$net ne "NULL"} {
                    error "spare $name has its output $pin on [$net getName]"
                }
                set value open
            } else {
                set driver [lindex [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? [$other getInst] : [continue]} }] 0]
                if {$driver eq "" || ![string match TIE* [[$driver getMaster] getName]]} {
                    error "spare input $name/$pin is not tied"
                }
                set value tie:[$driver getName]
            }
            lappend pins $pin=$value
        }
        lassign [$inst getLocation] x y
        puts $map [join [list $name $master $cluster $kind [format %.3f [ord::dbu_to_microns $x]] \
                             [format %.3f [ord::dbu_to_microns $y]] [$inst getOrient] $clock $chain [join $pins " "]] ","]
        incr rows
    }
}
close $map
puts "Spares: $rows cells written to $map_file"
