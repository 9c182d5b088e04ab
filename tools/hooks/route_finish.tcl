# ==============================================================================
# route_finish.tcl: router markers cleared, wiring report
# ==============================================================================

# laypnr's finish_route mends what it can of the router's markers and
# returns the count left; its check_wiring lists loops and open ends.
set markers [finish_route]
if {$wiring_report ne ""} {
    tee -quiet -file $wiring_report {check_wiring -verbose}
}
