# ==============================================================================
# annotation.tcl: parasitics on every driver but the spares
# ==============================================================================

# The open outputs of the spare groups (spare_*, in either level) drive no
# net and are counted apart; any other driver without parasitics, or a
# report that can't be read, stops the caller.
proc check_annotation {what} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found 0 partially unannotated} $annotation]} {
        puts $annotation
        error "$what: parasitics are missing on some nets"
    }

    set lines [split $annotation \n]
    set start [lsearch -regexp $lines {^Found \d+ unannotated}]
    set listed 0
    set spares 0
    set missing {}
    foreach line [lrange $lines [expr {$start + 1}] end] {
        set line [string trim $line]
        if {[regexp {^Found } $line]} {
            break
        }
        if {$line eq ""} {
            continue
        }
        incr listed
        if {[regexp {^(u_slice[0-3]/)?spare_\d+_\S+/\S+$} $line]} {
            incr spares
        } else {
            lappend missing $line
        }
    }
    puts "unannotated drivers: $unannotated, of them spare outputs: $spares"
    if {$listed != $unannotated || [llength $missing] > 0} {
        error "$what: parasitics are missing on some nets, such as [lrange $missing 0 4]"
    }
}
