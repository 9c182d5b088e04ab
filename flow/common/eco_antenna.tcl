# ==============================================================================
# eco_antenna.tcl: antenna rounds after an ECO route
# ==============================================================================

# Rerouted nets can break the antenna rule again. Diodes are added and the
# nets routed again, up to three rounds, with the cells of places held where
# it is given. A net still over the rule stops the stage.
proc antenna_rounds {label drc_report {places {}}} {
    for {set round 1} {$round <= 3} {incr round} {
        set violations [check_antennas]
        puts "antenna $label round $round: $violations nets"
        if {$violations == 0} {
            break
        }
        repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
        if {[dict size $places]} {
            place_held $places
        } else {
            detailed_placement
        }
        global_connect
        detailed_route_signals $drc_report
    }
    set violations [check_antennas]
    if {$violations > 0} {
        error "$violations nets still break the antenna rule after the $label route"
    }
    finish_eco_route
}
