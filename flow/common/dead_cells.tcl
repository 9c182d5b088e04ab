# ==============================================================================
# dead_cells.tcl: removal of cells that drive nothing
# ==============================================================================

# Timing repair can leave a rebuffered inverter whose loads all moved to
# another driver. Such a cell has no wire to extract, so the annotation check
# of the routed stages stops on it. Spares drive nothing by design and stay.
proc remove_dead_cells {} {
    set block [ord::get_db_block]
    set spare_prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : ""}]
    set removed 0
    while 1 {
        set dead {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$inst isDoNotTouch]
                || ($spare_prefix ne "" && [string match "${spare_prefix}*" [$inst getName]])} {
                continue
            }
            set outputs 0
            set loaded 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                incr outputs
                set net [$iterm getNet]
                if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
                    set loaded 1
                }
            }
            if {$outputs > 0 && !$loaded} {
                lappend dead $inst
            }
        }
        if {[llength $dead] == 0} {
            break
        }
        foreach inst $dead {
            set nets {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
            foreach net $nets {
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
            incr removed
        }
    }
    puts "dead cells removed: $removed"
}
