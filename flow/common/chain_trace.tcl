# ==============================================================================
# chain_trace.tcl: scan chains traced from port to port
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

# Cells that carry a scan path on: buffers, delay cells and inverters, and at
# a chain's end the AND gates of the scan output and the slice clamps
proc scan_step {cell with_gates} {
    if {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
        return 0
    }
    if {[regexp {^sg13g2_inv_} $cell]} {
        return 1
    }
    if {$with_gates && [regexp {^sg13g2_and[234]_} $cell]} {
        return 0
    }
    return {}
}

# SCD pins and hardened block pins that a net reaches on the scan path
proc scan_loads {net} {
    set loads {}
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
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ([$master isBlock] && [string match {scan_in*} $pin])} {
                if {$inverted} {
                    error "the scan path into [plain [$inst getName]] is inverted"
                }
                lappend loads $iterm
                continue
            }
            set step [scan_step [$master getName] 0]
            if {$step ne {}} {
                foreach out [output_nets $inst] {
                    lappend queue [list $out [expr {$inverted ^ $step}]]
                }
            }
        }
    }
    return $loads
}

# Output ports that a net reaches without inversion, up to a few cells on
proc scan_ports {net} {
    set ports {}
    set queue [list [list $net 0 0]]
    set seen {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverted depth
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]] || $depth > 16} {
            continue
        }
        dict set seen [$net getName] 1
        if {!$inverted} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend ports [plain [$bterm getName]]
                }
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set step [scan_step [[$inst getMaster] getName] 1]
            if {$step ne {}} {
                foreach out [output_nets $inst] {
                    lappend queue [list $out [expr {$inverted ^ $step}] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $ports
}

# Clock of every edge-triggered cell register in the open constraints
proc register_clocks {} {
    set clocks {}
    foreach clock [all_clocks] {
        foreach cell [all_registers -clock $clock -edge_triggered -cells] {
            set inst [sta::sta_to_db_inst $cell]
            if {![[$inst getMaster] isBlock]} {
                dict lappend clocks [plain [$inst getName]] [get_name $clock]
            }
        }
    }
    return $clocks
}

proc report_lines {file} {
    set stream [open $file]
    set lines [lsearch -all -inline -not -regexp [split [string trim [read $stream]] \n] {^#|^\s*$}]
    close $stream
    return $lines
}

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# The list with a spare flop put between two neighbours of a chain, and the
# positions after it moved on by one; empty where they are no link of it
proc insert_spare {lines spare chain after before} {
    set count [llength $lines]
    for {set index 0} {$index + 1 < $count} {incr index} {
        lassign [lindex $lines $index] line_chain position flop
        if {$line_chain == $chain && $flop eq $after} {
            break
        }
    }
    if {$index + 1 >= $count || [lindex $lines $index+1] ne "$chain [expr {$position + 1}] $before"} {
        return {}
    }
    set result [lrange $lines 0 $index]
    lappend result "$chain [expr {$position + 1}] $spare"
    foreach line [lrange $lines $index+1 end] {
        lassign $line line_chain position flop
        if {$line_chain == $chain} {
            set line "$chain [expr {$position + 1}] $flop"
        }
        lappend result $line
    }
    return $result
}

# Traces every scan input of the open block to its scan output, writes the
# chains to traced_report and fails on any rule that they break. A scan input
# not in the expected list must pass through a hardened block to the scan
# output of the same index. Flops matching a pattern of exempt may stay off
# the chains. The spare flops of used_report, where one is given, belong on
# the chains at the links named there, and no other spare flop does.
proc check_chains {expected_report traced_report limit spare_prefix {exempt {}} {used_report {}}} {
    set block [ord::get_db_block]
    set expected [report_lines $expected_report]
    if {[llength $expected] == 0} {
        error "no chain in $expected_report"
    }
    set listed {}
    foreach line $expected {
        if {[llength $line] != 3 || ![string is integer -strict [lindex $line 0]]} {
            error "line of $expected_report not understood: $line"
        }
        dict set listed [lindex $line 0] 1
    }
    set clocks [register_clocks]
    if {[dict size $clocks] == 0} {
        error "no register is clocked in the constraints read"
    }

    set faults {}

    # Used spares where the edit stitched them
    set used {}
    if {$used_report ne ""} {
        if {![file exists $used_report]} {
            error "used spare report $used_report not found"
        }
        foreach line [report_lines $used_report] {
            if {[llength $line] < 4 || ([lindex $line 1] ne "-" && ![string is integer -strict [lindex $line 1]])} {
                error "line of $used_report not understood: $line"
            }
            lassign $line spare chain after before
            dict set used $spare $chain
            if {$chain eq "-"} {
                continue
            }
            set inserted [insert_spare $expected $spare $chain $after $before]
            if {$inserted eq ""} {
                lappend faults "used spare flop $spare: $after and $before are no link of chain $chain"
            } else {
                set expected $inserted
            }
        }
    }

    # Chains as traced
    set chained {}
    set traced [open $traced_report w]
    puts $traced "# chain position flop (scan_in first, scan_out last), traced in [file tail $::env(STAGE_INPUT)]"
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [plain [$bterm getName]] -> index]} {
            dict set ports $index $bterm
        }
    }
    foreach index [lsort -integer [dict keys $ports]] {
        set net [[dict get $ports $index] getNet]
        if {$net eq "NULL"} {
            lappend faults "scan_in\[$index\] is not connected"
            continue
        }
        set loads [scan_loads $net]

        # A chain of a hardened block below
        if {![dict exists $listed $index]} {
            if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
                lappend faults "scan_in\[$index\] is in no chain of the list and reaches no single block pin"
                continue
            }
            set pin [lindex $loads 0]
            set inst [$pin getInst]
            set name [[$pin getMTerm] getName]
            if {![regexp {^scan_in\[(\d+)\]$} $name -> inner]} {
                lappend faults "scan_in\[$index\] reaches [plain [$inst getName]]/$name, not a scan input"
                continue
            }
            set out [$inst findITerm "scan_out\[$inner\]"]
            if {$out eq "NULL" || [$out getNet] eq "NULL" || "scan_out\[$index\]" ni [scan_ports [$out getNet]]} {
                lappend faults "[plain [$inst getName]]/scan_out\[$inner\] does not reach scan_out\[$index\]"
                continue
            }
            puts "chain $index: through [plain [$inst getName]] chain $inner"
            continue
        }

        # A chain of this level
        set position 0
        set spares_on 0
        set chain_clocks {}
        set last $net
        while {[llength $loads]} {
            if {[llength $loads] > 1} {
                lappend faults "chain $index forks after position $position"
                break
            }
            set inst [[lindex $loads 0] getInst]
            if {[[$inst getMaster] isBlock]} {
                lappend faults "chain $index runs into the block [plain [$inst getName]] at position $position"
                break
            }
            set name [plain [$inst getName]]
            if {[dict exists $chained $name]} {
                lappend faults "$name is on chain $index and chain [dict get $chained $name]"
                break
            }
            dict set chained $name $index
            puts $traced "$index $position $name"
            if {[dict exists $clocks $name]} {
                foreach clock [dict get $clocks $name] {
                    dict set chain_clocks $clock 1
                }
            } else {
                lappend faults "$name on chain $index has no clock"
            }
            if {$spare_prefix ne "" && [string match ${spare_prefix}* $name]} {
                if {[dict exists $used $name]} {
                    incr spares_on
                } else {
                    lappend faults "spare flop $name is on chain $index and is not a used spare"
                }
            }
            incr position
            set last [[$inst findITerm Q] getNet]
            if {$last eq "NULL"} {
                lappend faults "$name on chain $index has no Q net"
                break
            }
            set loads [scan_loads $last]
        }
        if {$last ne "NULL" && "scan_out\[$index\]" ni [scan_ports $last]} {
            lappend faults "chain $index ends at position $position without reaching scan_out\[$index\]"
        }
        if {$position > $limit} {
            lappend faults "chain $index holds $position flops, over $limit"
        }
        if {[dict size $chain_clocks] > 1} {
            lappend faults "chain $index mixes the clocks [dict keys $chain_clocks]"
        }
        puts "chain $index: $position flops, [join [dict keys $chain_clocks] { }][expr {$spares_on ? ", $spares_on used spares" : ""}]"
    }
    close $traced

    # Every clocked flop on a chain, unless exempt
    set off {}
    dict for {name clock} $clocks {
        if {[dict exists $chained $name]} {
            continue
        }
        set allowed 0
        foreach pattern $exempt {
            if {[string match $pattern $name]} {
                set allowed 1
            }
        }
        if {!$allowed} {
            lappend off $name
        }
    }
    if {[llength $off]} {
        lappend faults "[llength $off] clocked flops are on no chain: [lrange [lsort $off] 0 9]"
    }
    dict for {spare chain} $used {
        if {![dict exists $chained $spare]} {
            lappend faults "used spare flop $spare is on no chain"
        }
    }

    # The chains as stitched, flop for flop
    set found [report_lines $traced_report]
    if {$found ne $expected} {
        set first [lindex [lmap a $expected b $found {expr {$a ne $b ? "listed '$a', traced '$b'" : [continue]}}] 0]
        set source [expr {[dict size $used] ? "$expected_report with the used spares" : $expected_report}]
        lappend faults "scan chains differ from $source: [llength $expected] listed against [llength $found] traced flops, first difference $first"
    }

    foreach fault $faults {
        puts "CHAIN TRACE FAULT: $fault"
    }
    if {[llength $faults]} {
        error "CHAIN TRACE FAIL: [llength $faults] faults in [file tail $::env(STAGE_INPUT)]"
    }
    puts "CHAIN TRACE PASS: [llength $found] flops in [dict size $listed] chains of at most $limit, one clock each, [dict size $clocks] clocked flops, [dict size $used] used spares"
}
