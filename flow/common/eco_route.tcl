# ==============================================================================
# eco_route.tcl: incremental route of an ECO's touched nets
# ==============================================================================

# Place, orientation and status of every cell
proc record_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
}

# Cells added since the record, moved from their place in it, or in also
proc changed_cells {places {also {}}} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $places $name] || $inst in $also} {
            lappend cells $inst
            continue
        }
        lassign [dict get $places $name] location orient
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            lappend cells $inst
        }
    }
    return $cells
}

# Signal nets with a pin on any of the cells
proc signal_nets {cells} {
    set nets {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}

# Detailed placement with every recorded cell locked, so that only new cells
# find sites; a recorded cell that moved all the same stops the stage
proc place_held {places} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[dict exists $places [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $places $name]} {
            continue
        }
        lassign [dict get $places $name] location orient status
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            lappend moved $name
        }
        $inst setPlacementStatus $status
    }
    if {[llength $moved]} {
        error "held cells moved: [lrange $moved 0 9]"
    }
}

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

proc detailed_route_signals {drc_report} {
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $drc_report -verbose 1
}

# The touched nets lose their wires and are routed again, globally from the
# incremental start and then in detail. Nets that the edit destroyed are
# skipped.
proc route_again {touched drc_report {congestion_report {}}} {
    set block [ord::get_db_block]
    set count 0
    dict for {name net} $touched {
        if {[$block findNet $name] eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    puts "nets routed again: $count"

    if {$congestion_report ne ""} {
        global_route -end_incremental -congestion_report_file $congestion_report
    } else {
        global_route -end_incremental
    }
    detailed_route_signals $drc_report
}

# A level that sets LOOP_NET_LAYERS routes the nets with wire loops again
proc route_loops {drc_report} {
    if {![info exists ::env(LOOP_NET_LAYERS)]} {
        return
    }
    source $::env(LOOP_NET_HOOK)
    if {[llength $loop_nets] > 0} {
        detailed_route_signals $drc_report
    }
}

# Router markers left after the route, with the wiring report if one is named
proc finish_eco_route {{wiring_report {}}} {
    source $::env(ROUTE_FINISH_HOOK)
    puts "router markers left: $markers"
    return $markers
}
