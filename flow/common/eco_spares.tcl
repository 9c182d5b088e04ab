# ==============================================================================
# eco_spares.tcl: spare flops put into service by an ECO edit
# ==============================================================================

# Every spare flop that the edit takes, by name, with its clock, the nets it
# joined and the link it was stitched into. The stage writes it out after
# the edit, and the chain trace reads that report.
set ::eco_used_spares {}

set ::tie_masters [list [lindex $::env(TIELO_CELL_AND_PORT) 0] [lindex $::env(TIEHI_CELL_AND_PORT) 0]]

# ------------------------------------------------------------------------------
# Cells, pins and nets
# ------------------------------------------------------------------------------

proc cell_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Manhattan distance between the centres of two cells, in database units
proc cell_distance {first second} {
    lassign [cell_centre $first] x0 y0
    lassign [cell_centre $second] x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# Distance from a cell to the nearest other cell on a net
proc net_distance {inst net} {
    set nearest {}
    foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other ne $inst} {
            set distance [cell_distance $inst $other]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
    }
    return $nearest
}

proc microns {distance} {
    format %.1f [expr {double($distance) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# The spare gates and their tie nets are dont_touch, which the database
# enforces on every connection, so the flag is lifted for the change and
# set again after it
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set held {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set ::touched [$old getName] $old
    }
    $iterm connect $net
    dict set ::touched [$net getName] $net
    foreach object $held {
        $object setDoNotTouch 1
    }
}

# A pin leaves its net for another, and both nets go into touched
proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[plain [$inst getName]] has no pin $pin"
    }
    reconnect $iterm $net
}

# The net on an output pin, made where the output is open
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[plain [$inst getName]] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set name "[$inst getName]_$pin"
        if {[$block findNet $name] ne "NULL"} {
            error "net $name exists already"
        }
        set net [odb::dbNet_create $block $name]
        reconnect $iterm $net
    }
    return $net
}

proc on_tie {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [net_driver $net]
    expr {$driver ne "NULL" && [[$driver getMaster] getName] in $::tie_masters}
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# Nets below a root through buffers, delay cells and inverters, each with
# the root's polarity (0) or its inverse (1). A clock gate ends a branch.
proc tree_nets {root} {
    set nets [dict create [$root getName] [list $root 0]]
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set step [scan_step [[$inst getMaster] getName] 0]
            if {$step eq {}} {
                continue
            }
            foreach out [output_nets $inst] {
                if {![dict exists $nets [$out getName]]} {
                    set polarity [expr {$inverted ^ $step}]
                    dict set nets [$out getName] [list $out $polarity]
                    lappend queue [list $out $polarity]
                }
            }
        }
    }
    return $nets
}

# The net above a tree net's buffers and delay cells
proc tree_root {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [scan_step [[$driver getMaster] getName] 0] ne "0"} {
            return $net
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return $net
        }
        set net [$input getNet]
    }
}

# The tree net nearest to inst that is not inverted, reaches pin on another
# cell (one of sinks, where given) and has fewer loads than limit
proc nearest_tree_net {root pin inst limit {sinks {}}} {
    set best NULL
    set best_distance {}
    dict for {name entry} [tree_nets $root] {
        lassign $entry net inverted
        if {$inverted || [load_count $net] >= $limit} {
            continue
        }
        set reaches 0
        foreach iterm [$net getITerms] {
            set other [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq $pin && $other ne $inst
                && ($sinks eq "" || [dict exists $sinks [plain [$other getName]]])} {
                set reaches 1
                break
            }
        }
        if {!$reaches} {
            continue
        }
        set distance [net_distance $inst $net]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# ------------------------------------------------------------------------------
# Spare flop into service
# ------------------------------------------------------------------------------

# CLK, RESET_B and SCE leave their tie. CLK takes the nearest leaf of the
# clock's tree without a clock gate above it, RESET_B the nearest net of the
# buffer tree that holds the given reset net (or the group's tie-high output
# for reset "high"), and SCE the nearest net of the scan enable's buffer
# tree, each net with fewer loads than ECO_FANOUT. D and the loads of Q are
# the edit's.
proc connect_spare_flop {spare clock reset} {
    set block [ord::get_db_block]
    set inst [$block findInst $spare]
    if {$inst eq "NULL" || ![string match $::env(SPARE_PREFIX)* $spare]} {
        error "$spare is not a spare cell"
    }
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm RESET_B] eq "NULL"} {
        error "$spare is no scan flop with reset"
    }
    if {[dict exists $::eco_used_spares $spare]} {
        error "$spare is in use already"
    }
    foreach pin {CLK RESET_B SCE SCD} {
        if {![on_tie $inst $pin]} {
            error "$spare/$pin is not on a tie, so the flop is not a free spare"
        }
    }
    set limit [expr {[info exists ::env(ECO_FANOUT)] ? $::env(ECO_FANOUT) : 8}]

    # Clock leaf
    set sources [get_property [get_clocks $clock] sources]
    if {[llength $sources] != 1} {
        error "clock $clock has [llength $sources] sources in the constraints"
    }
    set port [$block findBTerm [get_full_name [lindex $sources 0]]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "clock $clock does not start at a connected port"
    }
    set sinks [dict filter [register_clocks] script {name clocks} {expr {$clock in $clocks}}]
    set leaf [nearest_tree_net [$port getNet] CLK $inst $limit $sinks]
    if {$leaf eq "NULL"} {
        error "clock $clock has no leaf with fewer than $limit loads"
    }
    move_pin $inst CLK $leaf

    # Reset
    if {$reset eq "high"} {
        if {![regexp "^($::env(SPARE_PREFIX)\\d+)_" $spare -> group]} {
            error "$spare names no group"
        }
        set tie [$block findInst ${group}_tiehi_0]
        if {$tie eq "NULL"} {
            error "group $group has no tie-high cell"
        }
        set reset_net [output_net $tie [lindex $::env(TIEHI_CELL_AND_PORT) 1]]
    } else {
        set given [$block findNet $reset]
        if {$given eq "NULL"} {
            error "reset net $reset not found"
        }
        set reset_net [nearest_tree_net [tree_root $given] RESET_B $inst $limit]
        if {$reset_net eq "NULL"} {
            error "reset net $reset has no net in its tree with fewer than $limit loads"
        }
    }
    move_pin $inst RESET_B $reset_net

    # Scan enable
    set enable_root [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
    set enable [nearest_tree_net $enable_root SCE $inst $limit]
    if {$enable eq "NULL"} {
        error "the scan enable has no net with fewer than $limit loads"
    }
    move_pin $inst SCE $enable

    dict set ::eco_used_spares $spare [dict create clock $clock chain - after - before - \
        clock_net [$leaf getName] reset_net [$reset_net getName] enable_net [$enable getName]]
    puts "spare $spare: CLK on [$leaf getName] ([microns [net_distance $inst $leaf]] um),\
        RESET_B on [$reset_net getName], SCE on [$enable getName]"
    return $inst
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# The level's own chains as traced from their scan inputs, each as its flops
# in order. Chains through a hardened block are left out.
proc level_chains {} {
    set block [ord::get_db_block]
    set chains {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [plain [$bterm getName]] -> index] || [$bterm getNet] eq "NULL"} {
            continue
        }
        set flops {}
        set loads [scan_loads [$bterm getNet]]
        while {[llength $loads] == 1} {
            set inst [[lindex $loads 0] getInst]
            if {[[$inst getMaster] isBlock] || $inst in $flops} {
                break
            }
            lappend flops $inst
            set q [[$inst findITerm Q] getNet]
            if {$q eq "NULL"} {
                break
            }
            set loads [scan_loads $q]
        }
        if {[llength $flops]} {
            dict set chains $index $flops
        }
    }
    return $chains
}

# The spare goes into the link of a chain of its clock that adds the least
# wire: the spare's SCD takes the net on the next flop's SCD, and the next
# flop's SCD takes the spare's Q. Only links between two flops are split, so
# the chain's ends stay as stitched and no chain comes to end on a
# synchroniser's first stage. Hold cells in the link stay ahead of the spare.
proc stitch_spare_flop {spare} {
    set block [ord::get_db_block]
    if {![dict exists $::eco_used_spares $spare]} {
        error "$spare is not in service; connect_spare_flop comes first"
    }
    set entry [dict get $::eco_used_spares $spare]
    if {[dict get $entry chain] ne "-"} {
        error "$spare is stitched already"
    }
    set inst  [$block findInst $spare]
    set clock [dict get $entry clock]
    if {![on_tie $inst SCD]} {
        error "$spare/SCD is not on its tie"
    }

    set clocks [register_clocks]
    set best {}
    dict for {index flops} [level_chains] {
        if {[llength $flops] + 1 > $::env(CHAIN_LIMIT)} {
            continue
        }
        set first [plain [[lindex $flops 0] getName]]
        if {![dict exists $clocks $first] || $clock ni [dict get $clocks $first]} {
            continue
        }
        foreach after [lrange $flops 0 end-1] before [lrange $flops 1 end] {
            set link [[$before findITerm SCD] getNet]
            set driver [net_driver $link]
            if {$driver eq "NULL"} {
                continue
            }
            set added [expr {[cell_distance $driver $inst] + [cell_distance $inst $before] - [cell_distance $driver $before]}]
            if {$best eq "" || $added < [lindex $best 0]} {
                set best [list $added $index $after $before $link]
            }
        }
    }
    if {$best eq ""} {
        error "no chain of $clock has room for $spare under $::env(CHAIN_LIMIT) flops"
    }
    lassign $best added index after before link

    move_pin $inst SCD $link
    move_pin $before SCD [output_net $inst Q]

    dict set ::eco_used_spares $spare chain $index
    dict set ::eco_used_spares $spare after [plain [$after getName]]
    dict set ::eco_used_spares $spare before [plain [$before getName]]
    puts "spare $spare: chain $index between [plain [$after getName]] and [plain [$before getName]],\
        [microns $added] um of added link"
}

# One line a used spare flop, in the order the edit took them
proc write_used_spares {file} {
    set stream [open $file w]
    puts $stream "# spare chain after before clock clock_net reset_net enable_net"
    dict for {spare entry} $::eco_used_spares {
        set fields [list $spare]
        foreach key {chain after before clock clock_net reset_net enable_net} {
            lappend fields [plain [dict get $entry $key]]
        }
        puts $stream [join $fields " "]
    }
    close $stream
}
