# ==============================================================================
# handoff_timing.tcl: hand-off views timed in a fresh session
# ==============================================================================

# Every input must be there, or no slack is reported for the mode and corner
foreach name {HANDOFF_LEVEL HANDOFF_MODE HANDOFF_CORNER HANDOFF_PARASITICS HANDOFF_LIBS \
              HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC HANDOFF_RESULT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff timing: $name is not set"
    }
}
foreach file [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)] {
    if {![file isfile $file] || [file size $file] == 0} {
        error "handoff timing: $file is missing"
    }
}
set level $::env(HANDOFF_LEVEL)

# ------------------------------------------------------------------------------
# Views of one corner
# ------------------------------------------------------------------------------

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level

read_spef $::env(HANDOFF_SPEF)
source [file join [file dirname [info script]] annotation.tcl]
check_annotation "handoff timing"

# ------------------------------------------------------------------------------
# Hand-off constraints
# ------------------------------------------------------------------------------

# The file must stand alone: it sources nothing, and a warning while reading
# means an object or unit that this session does not resolve.
set stream [open $::env(HANDOFF_SDC)]
set text [read $stream]
close $stream
if {[regexp -line {^\s*(source|include)\s.*$} $text line]} {
    error "handoff timing: $::env(HANDOFF_SDC) reads another file: $line"
}
set delays 0
foreach line [split $text \n] {
    if {[regexp {^\s*set_(input|output)_delay\s+(\S+)} $line -> side value]} {
        if {![string is double -strict $value]} {
            error "handoff timing: $::env(HANDOFF_SDC) has a port delay without a number: $line"
        }
        incr delays
    }
}
if {$delays == 0} {
    error "handoff timing: $::env(HANDOFF_SDC) sets no port delay"
}
sta::redirect_string_begin
set failed [catch {read_sdc $::env(HANDOFF_SDC)} message]
set read_log [sta::redirect_string_end]
puts $read_log
if {$failed} {
    error "handoff timing: $::env(HANDOFF_SDC) can't be read: $message"
}
if {[regexp -line {^.*(Warning|Error).*$} $read_log line]} {
    error "handoff timing: $::env(HANDOFF_SDC): $line"
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set unchecked [sta::redirect_string_end]
puts $unchecked

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
foreach {side value} [list setup $setup hold $hold] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "handoff timing: no $side slack ($value) in $::env(HANDOFF_MODE) at $::env(HANDOFF_CORNER)"
    }
}
set line [format "%-9s %-10s %-15s %-8s %9.4f %9.4f" $level $::env(HANDOFF_MODE) \
              $::env(HANDOFF_CORNER) $::env(HANDOFF_PARASITICS) $setup $hold]
puts "handoff timing: $line"
set result [open $::env(HANDOFF_RESULT) a]
puts $result $line
close $result

report_checks -path_delay max -format full_clock_expanded -digits 4
report_checks -path_delay min -format full_clock_expanded -digits 4
