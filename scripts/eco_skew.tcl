# ==============================================================================
# eco_skew.tcl: clock arrival at every sink of chosen leaf nets
# ==============================================================================

foreach name {PLATFORM_DIR SKEW_NETLIST SKEW_SPEF SKEW_SDC SKEW_SLICE_LIB SKEW_CORNER SKEW_LEAVES SKEW_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco skew: $name is not set"
    }
}
foreach name {SKEW_NETLIST SKEW_SPEF SKEW_SDC SKEW_SLICE_LIB SKEW_LEAVES} {
    if {![file isfile $::env($name)]} {
        error "eco skew: $name ($::env($name)) is missing"
    }
}

# One corner a session, as sign-off times it
set corner $::env(SKEW_CORNER)
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set lib $::env(PLATFORM_DIR)/lib
read_liberty $lib/sg13g2_stdcell_$suffix.lib
read_liberty [glob $lib/RM_IHPSG13_1P_256x64_c2_bm_bist_[string map {m40C m55C} $suffix].lib]
read_liberty $::env(SKEW_SLICE_LIB)
read_verilog $::env(SKEW_NETLIST)
link_design tru_top
read_spef $::env(SKEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Sinks of each leaf
# ------------------------------------------------------------------------------

# Late arrival at the slow corner and early arrival at the fast one, the
# edges that setup and hold read
set property [expr {$corner eq "fast" ? "arrival_min_rise" : "arrival_max_rise"}]
set leaves [split [string trim [read [open $::env(SKEW_LEAVES)]]] "\n"]
set out [open $::env(SKEW_REPORT) w]
puts $out "# leaf sink arrival_ns ($corner, $property)"
foreach leaf $leaves {
    set net [get_nets -quiet $leaf]
    if {[llength $net] != 1} {
        error "eco skew: leaf net $leaf is not in the netlist"
    }
    set sinks [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $sinks] == 0} {
        error "eco skew: leaf net $leaf has no sinks"
    }
    foreach pin $sinks {
        set time [get_property $pin $property]
        if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
            error "eco skew: no clock arrival at [get_full_name $pin]"
        }
        puts $out [format "%s %s %.4f" $leaf [get_full_name $pin] $time]
    }
}
close $out
puts "eco skew: [llength $leaves] leaves written to $::env(SKEW_REPORT)"
