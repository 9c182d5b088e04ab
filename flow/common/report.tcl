# ==============================================================================
# report.tcl: figures printed at the end of each stage
# ==============================================================================

proc report_stage {stage} {
    set report $::env(REPORT_DIR)/$stage.rpt
    set block [ord::get_db_block]

    # Area over the core less the blockages and the hardened blocks below
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set blocked 0.0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        set box [$blockage getBBox]
        set blocked [expr {$blocked + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    }
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set hardened [expr {[info exists ::env(HARDENED_BLOCKS)] ? $::env(HARDENED_BLOCKS) : {}}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master getName] in $hardened} {
            set blocked [expr {$blocked + $area}]
        } elseif {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $blocked)}]

    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    set line [format "stage %-10s cells %6d  cell area %9.0f um2  macros %8.0f um2  utilization %5.1f %%  WNS %7.3f ns  TNS %9.2f ns" \
        $stage $cells $cell_area $macro_area $utilization $wns $tns]
    puts $line

    set out [open $report w]
    puts $out $line
    close $out
    tee -quiet -append -file $report {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3}
    tee -quiet -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    tee -quiet -append -file $report {report_design_area}
}
