# ==============================================================================
# wire_rc.tcl: wire parasitics by corner
# ==============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# Sign-off extracts the slow corner with the wire capacitance scaled by
# SLOW_WIRE_CAP_SCALE, which the platform's values leave out. They are set
# again for the slow corner with that scale, so that repair there sees the
# loads that sign-off times; long spine wires on small repeaters lost 0.55 ns
# between the two.
proc slow_corner_rc {command args} {
    set index [lsearch -exact $args -capacitance]
    if {$index >= 0} {
        incr index
        lset args $index [expr {[lindex $args $index] * $::env(SLOW_WIRE_CAP_SCALE)}]
    }
    platform_$command {*}$args -corner slow
}

rename set_layer_rc platform_set_layer_rc
rename set_wire_rc  platform_set_wire_rc
proc set_layer_rc {args} { slow_corner_rc set_layer_rc {*}$args }
proc set_wire_rc  {args} { slow_corner_rc set_wire_rc {*}$args }
source $::env(PLATFORM_DIR)/setRC.tcl
rename set_layer_rc {}
rename set_wire_rc  {}
rename platform_set_layer_rc set_layer_rc
rename platform_set_wire_rc  set_wire_rc
