# ==============================================================================
# clock_domains.tcl: clock of every clock pin across the tree
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock pins and their clocks
# ------------------------------------------------------------------------------

# Clock pins of registers, clock gates and macros, each with the sorted names
# of the clocks that reach it
proc clock_domains {} {
    set pins [all_registers -clock_pins]
    set clock_ports {}
    foreach cell [get_cells *] {
        set library_cell [get_property $cell liberty_cell]
        if {$library_cell eq ""} {
            if {[[sta::sta_to_db_inst $cell] getMaster] isBlock} {
                error "[get_full_name $cell] has no timing view, so its clock pins are unknown"
            }
            continue
        }
        set name [get_name $library_cell]
        if {![dict exists $clock_ports $name]} {
            set ports {}
            foreach port [get_lib_pins -of_objects $library_cell] {
                if {[get_property $port direction] eq "input" && [get_property $port is_clock]} {
                    lappend ports [get_name $port]
                }
            }
            dict set clock_ports $name $ports
        }
        foreach port [dict get $clock_ports $name] {
            lappend pins [$cell find_pin $port]
        }
    }

    set domains {}
    foreach pin $pins {
        dict set domains [get_full_name $pin] [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
    }
    return $domains
}

proc clock_names {clocks} {
    expr {[llength $clocks] == 0 ? "no clock" : [join $clocks " and "]}
}

# Every clock pin must keep the one clock that it had before the tree. The
# result goes to clock_domains.rpt, and a changed pin stops the stage.
proc check_clock_domains {before} {
    set after  [clock_domains]
    set pins   [lsort -unique [concat [dict keys $before] [dict keys $after]]]
    set counts {}
    set faults {}
    set spare_pattern [expr {[info exists ::env(SPARE_PREFIX)] ? "$::env(SPARE_PREFIX)*" : ""}]
    foreach pin $pins {
        # A spare flop's clock pin is tied and must stay off every tree
        if {$spare_pattern ne "" && [string match $spare_pattern $pin]} {
            set clocked 0
            foreach record [list $before $after] {
                if {[dict exists $record $pin] && [llength [dict get $record $pin]] > 0} {
                    lappend faults "$pin: spare clock pin reached by [clock_names [dict get $record $pin]]"
                    set clocked 1
                }
            }
            if {!$clocked && [dict exists $after $pin]} {
                dict incr counts spare
            }
            continue
        }
        if {![dict exists $after $pin]} {
            lappend faults "$pin: no clock pin after the tree, [clock_names [dict get $before $pin]] before it"
            continue
        }
        set clocks [dict get $after $pin]
        if {![dict exists $before $pin]} {
            lappend faults "$pin: [clock_names $clocks] after the tree, no clock pin before it"
        } elseif {[llength $clocks] != 1 || $clocks ne [dict get $before $pin]} {
            lappend faults "$pin: [clock_names $clocks] after the tree, [clock_names [dict get $before $pin]] before it"
        } else {
            dict incr counts $clocks
        }
    }

    # Unclocked pins must be exactly the spare flops' clock pins
    if {$spare_pattern ne ""} {
        set expected 0
        foreach entry $::env(SPARE_GROUP) {
            lassign [split $entry =] master count
            if {[string match *_sdf* $master]} {
                incr expected [expr {$count * $::env(SPARE_GROUPS)}]
            }
        }
        set unclocked [expr {[dict exists $counts spare] ? [dict get $counts spare] : 0}]
        if {$unclocked != $expected} {
            lappend faults "spare flops: $unclocked clock pins without a clock, $expected expected"
        }
    }

    set summary "clock pins: [llength $pins] checked,"
    dict for {clock count} $counts {
        append summary " $clock $count,"
    }
    append summary " [llength $faults] changed"
    puts $summary
    foreach fault [lrange $faults 0 19] {
        puts "changed clock pin $fault"
    }

    set report [open $::env(REPORT_DIR)/clock_domains.rpt w]
    puts $report $summary
    puts $report ""
    puts $report [format "%-16s %8s" Clock Pins]
    dict for {clock count} $counts {
        puts $report [format "%-16s %8d" $clock $count]
    }
    foreach fault $faults {
        puts $report "changed clock pin $fault"
    }
    close $report

    if {[llength $faults] > 0} {
        error "[llength $faults] clock pins changed clock in the tree, first [lindex $faults 0]"
    }
}

# ------------------------------------------------------------------------------
# Check of its own
# ------------------------------------------------------------------------------

# Run as a script rather than sourced, the file records the clocks of a
# database before the tree into CLOCK_DOMAINS_RECORD, or checks a database
# after the tree against the record named by CLOCK_DOMAINS_BEFORE.
if {[info frame] == 1} {
    if {[info exists ::env(CLOCK_DOMAINS_RECORD)]} {
        source $::env(FLOW_COMMON)/open.tcl
        set domains [clock_domains]
        set record [open $::env(CLOCK_DOMAINS_RECORD) w]
        puts $record $domains
        close $record
        puts "clock pins recorded: [dict size $domains]"
    } else {
        set ::clock_tree_built 1
        source $::env(FLOW_COMMON)/open.tcl
        set record [open $::env(CLOCK_DOMAINS_BEFORE)]
        set before [read $record]
        close $record
        check_clock_domains $before
    }
}
