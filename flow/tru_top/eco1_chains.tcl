# ==============================================================================
# eco1_chains.tcl: scan chains traced against the release
# ==============================================================================

proc plain {name} {
    string map {\\ {}} $name
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Scan chains as wired: from each scan input through buffers, delay cells
# and inverter pairs to the next SCD pin, and on from that flop's output
proc scan_loads {net} {
    set flops {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                if {$inverted} {
                    error "the scan path into [$inst getName] is inverted"
                }
                lappend flops $inst
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
                foreach out [output_nets $inst] {
                    lappend queue [list $out $inverted]
                }
            } elseif {[regexp {^sg13g2_inv_} $cell]} {
                foreach out [output_nets $inst] {
                    lappend queue [list $out [expr {!$inverted}]]
                }
            }
        }
    }
    return $flops
}

# Writes the chains of the open database to eco_report and fails unless
# they equal start_report's, flop for flop
proc check_scan_chains {start_report eco_report} {
    set traced [open $eco_report w]
    puts $traced "# chain position flop (scan_in first, scan_out last), traced in the ECO's database"
    set chain_ids {}
    set chains_in [open $start_report]
    while {[gets $chains_in line] >= 0} {
        if {![string match "#*" $line] && [string trim $line] ne ""} {
            dict set chain_ids [lindex $line 0] 1
        }
    }
    close $chains_in
    foreach chain [dict keys $chain_ids] {
        set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
        set position 0
        while {1} {
            set flops [scan_loads $net]
            if {[llength $flops] == 0} {
                break
            }
            if {[llength $flops] > 1} {
                error "scan chain $chain forks after position $position: [lmap flop $flops {$flop getName}]"
            }
            set flop [lindex $flops 0]
            puts $traced "$chain $position [plain [$flop getName]]"
            incr position
            set net [[$flop findITerm Q] getNet]
            if {$position > 100000} {
                error "scan chain $chain does not end"
            }
        }
    }
    close $traced

    # The chains must keep the release's length and order exactly
    set start_lines [lsearch -all -inline -not -regexp [split [string trim [read [set file [open $start_report]]]] \n] {^#}]
    close $file
    set eco_lines [lsearch -all -inline -not -regexp [split [string trim [read [set file [open $eco_report]]]] \n] {^#}]
    close $file
    if {$start_lines ne $eco_lines} {
        set first [lindex [lmap a $start_lines b $eco_lines {expr {$a ne $b ? "start '$a', ECO '$b'" : [continue]}}] 0]
        error "scan chains differ from the release ($start_report): [llength $start_lines] against [llength $eco_lines] flops, first difference $first"
    }
    puts "scan chains: [llength $eco_lines] flops in [dict size $chain_ids] chains, as in the release"
}
