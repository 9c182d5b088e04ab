# ==============================================================================
# clock_tree_report.tcl: core clock stages and arrivals on a final layout
# ==============================================================================

foreach name {PLATFORM_DIR CLOCK_NETLIST CLOCK_SPEF CLOCK_SDC CLOCK_SLICE_LIB CLOCK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock tree report: $name is not set"
    }
}
foreach name {CLOCK_NETLIST CLOCK_SPEF CLOCK_SDC CLOCK_SLICE_LIB} {
    if {![file isfile $::env($name)]} {
        error "clock tree report: $name ($::env($name)) is missing"
    }
}
set clock_name [expr {[info exists ::env(CLOCK_NAME)] ? $::env(CLOCK_NAME) : "clk_core"}]

# ------------------------------------------------------------------------------
# Slow corner, as sign-off times it
# ------------------------------------------------------------------------------

set lib $::env(PLATFORM_DIR)/lib
foreach file {sg13g2_stdcell_slow_1p08V_125C.lib
              RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib} {
    read_liberty $lib/$file
}
read_liberty $::env(CLOCK_SLICE_LIB)
read_verilog $::env(CLOCK_NETLIST)
link_design tru_top
read_spef $::env(CLOCK_SPEF)

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Clock pins
# ------------------------------------------------------------------------------

# Cells passed from the clock port to a pin: buffers and the slice clock
# gates
proc stages {pin} {
    set count 0
    while {1} {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 0} {
            return $count
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] == 0} {
            return $count
        }
        set cell [get_cells -of_objects $driver]
        incr count
        set input [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock == 1"]
        if {[llength $input] == 0} {
            set input [get_pins -quiet -of_objects $cell -filter "direction == input"]
        }
        if {[llength $input] != 1} {
            error "clock tree report: [get_full_name $cell] has no single clock input"
        }
        set pin $input
    }
}

# Late arrival of the rising edge, derates included
proc arrival {pin} {
    get_property $pin arrival_max_rise
}

set clock [get_clocks $clock_name]
set groups [dict create registers {} slices {} srams {}]
foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock == 1"] {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {![string match sg13g2_* $ref] || [string match *lgcp* $ref]} {
        continue
    }
    dict lappend groups registers $pin
}
foreach pin [get_pins -quiet u_slice*/clk_core] {
    dict lappend groups slices $pin
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    dict lappend groups srams [get_pins -of_objects $cell -filter "name == A_CLK"]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set out [open $::env(CLOCK_REPORT) w]
puts $out [format "%-10s %6s %7s %8s %8s %8s %8s" Group Pins Stages "Min ns" "Mean ns" "Max ns" "Skew ns"]
foreach group {registers slices srams} {
    set pins [dict get $groups $group]
    if {[llength $pins] == 0} {
        error "clock tree report: no $group on $clock_name"
    }
    set depths {}
    set times {}
    foreach pin $pins {
        lappend depths [stages $pin]
        lappend times [arrival $pin]
    }
    set depths [lsort -integer $depths]
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $out [format "%-10s %6d %3d-%-3d %8.3f %8.3f %8.3f %8.3f" $group [llength $pins] \
        [lindex $depths 0] [lindex $depths end] [lindex $times 0] $mean [lindex $times end] \
        [expr {[lindex $times end] - [lindex $times 0]}]]
    if {$group ne "registers"} {
        foreach pin $pins {
            puts $out [format "  %-40s %3d %8.3f" [get_full_name $pin] [stages $pin] [arrival $pin]]
        }
    }
}
close $out
