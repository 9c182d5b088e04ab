# ==============================================================================
# parasitics.tcl: routed parasitics at every corner
# ==============================================================================

# Sign-off extracts once with the kit's rules and the technology LEF's cut
# resistances, and times the slow corner with the capacitance scaled by
# SLOW_WIRE_CAP_SCALE and the fast one by FAST_WIRE_CAP_SCALE. Stages after
# routing extract the same way, so that they judge what sign-off will read.
set ::rc_corner_scales [dict create \
    slow $::env(SLOW_WIRE_CAP_SCALE) typ 1.0 fast $::env(FAST_WIRE_CAP_SCALE)]

# Drivers without parasitics. The open outputs of the spare groups drive no
# net, so they are left out of the count; an unreadable report is an error.
proc unannotated_drivers {} {
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
        error "parasitic annotation not read: $annotation"
    }
    set spare_pattern [expr {[info exists ::env(SPARE_PREFIX)] ? " $::env(SPARE_PREFIX)*/*" : ""}]
    set listed 0
    set missing {}
    set start [lsearch -regexp [split $annotation \n] {^Found \d+ unannotated}]
    foreach line [lrange [split $annotation \n] [expr {$start + 1}] end] {
        if {[regexp {^Found } $line]} {
            break
        }
        if {[string trim $line] eq ""} {
            continue
        }
        incr listed
        if {$spare_pattern eq "" || ![string match $spare_pattern $line]} {
            lappend missing [string trim $line]
        }
    }
    if {$listed != $count || [llength $missing] > 0} {
        error "nets without parasitics: $count drivers, such as [lindex $missing 0]"
    }
}

# A copy of a SPEF file with every capacitance scaled, by its unit line
proc write_scaled_spef {source target scale} {
    set in  [open $source]
    set out [open $target w]
    set found 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            puts $out [format "*C_UNIT %.6g %s" [expr {$value * $scale}] $unit]
            set found 1
            break
        }
        puts $out $line
    }
    if {!$found} {
        close $in
        close $out
        file delete $target
        error "$source has no capacitance unit line"
    }
    fcopy $in $out
    close $in
    close $out
}

# Extracts the routed nets and writes BASE_slow.spef, BASE_typ.spef and
# BASE_fast.spef. The open extractor runs on the layout's DEF, because the
# layout tool's own extraction read up to 30 ps less setup on the top than
# sign-off's.
proc extract_corners {base} {
    write_def ${base}_rc.def
    set ::env(RC_DEF)  ${base}_rc.def
    set ::env(RC_SPEF) ${base}_typ.spef
    file delete $::env(RC_SPEF)
    if {[catch {exec {*}$::env(RC_EXTRACT_COMMAND) $::env(FLOW_COMMON)/extract_rc.tcl \
                     > ${base}_rc.log 2>@1} message]} {
        error "extraction failed, see ${base}_rc.log: $message"
    }
    if {![file isfile $::env(RC_SPEF)] || [file size $::env(RC_SPEF)] == 0} {
        error "extraction wrote no $::env(RC_SPEF), see ${base}_rc.log"
    }
    file delete ${base}_rc.def
    foreach corner {slow fast} {
        write_scaled_spef ${base}_typ.spef ${base}_$corner.spef [dict get $::rc_corner_scales $corner]
    }
}

# Each corner of the session takes its own file
proc read_corner_parasitics {base} {
    foreach corner {slow fast} {
        read_spef -corner $corner ${base}_$corner.spef
    }
}

# The port budgets count from the registers' mean clock arrival, so the
# stage's constraints are read again on the routed wires, and the wires
# again after them for the loads that they set
proc read_constraints_on_parasitics {base} {
    read_sdc $::env(SDC_FILE)
    unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
    set_propagated_clock [all_clocks]
    read_corner_parasitics $base
}
