# ==============================================================================
# handoff_sdc.tcl: one mode's constraints resolved on the final layout
# ==============================================================================

# ------------------------------------------------------------------------------
# Final layout at the slow corner
# ------------------------------------------------------------------------------

# One corner only: with several loaded, write_sdc names the slow library in
# every set_driving_cell, which a session at another corner cannot resolve.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_INPUT)

# The port budgets count from the mean clock arrival, so the parasitics must
# be in before the constraints are read.
read_spef $::env(HANDOFF_SPEF)

# ------------------------------------------------------------------------------
# Mode constraints after the tree
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]

set sdc $::env(STAGE_OUTPUT)
write_sdc -digits 6 $sdc

# write_sdc gives values in the library units without naming them. The units
# go in after current_design, so that a session in other units warns rather
# than reading 0.02 pF of port load as 0.02 fF.
set stream [open $sdc]
set text [read $stream]
close $stream
if {![regsub -line {^current_design \S+$} $text "&\nset_units -time ns -capacitance pF" text]} {
    file delete $sdc
    error "handoff sdc $::env(HANDOFF_MODE): no current_design line in the written file"
}
set stream [open $sdc w]
puts -nonewline $stream $text
close $stream

# ------------------------------------------------------------------------------
# Stand-alone check
# ------------------------------------------------------------------------------

# The written file must source nothing and hold every port delay as a number
set problems {}
foreach word {source at_mean_arrival mean_clock_arrival clock_tree_built} {
    if {[regexp -line "^\[^#\]*\\m$word\\M.*$" $text line]} {
        lappend problems "refers to $word: $line"
    }
}
set delays 0
foreach line [split $text \n] {
    if {![regexp {^set_(input|output)_delay\s+(\S+)} $line -> side value]} {
        continue
    }
    if {![string is double -strict $value]} {
        lappend problems "port delay without a number: $line"
    }
    incr delays
}
if {$delays == 0} {
    lappend problems "no port delays written"
}
if {[llength $problems]} {
    file delete $sdc
    error "handoff sdc $::env(HANDOFF_MODE): [join [lrange $problems 0 9] {; }]"
}
puts "stage handoff sdc $::env(HANDOFF_MODE): $delays port delays"
