# ==============================================================================
# synth.tcl: synthesis of one level
# ==============================================================================

set top        $::env(DESIGN_NAME)
set netlist    $::env(SYNTH_NETLIST)
set report_dir $::env(REPORT_DIR)

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The standard cells come first because the first library sets the time unit.
read_liberty $::env(LIB_FILES)
foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)

set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ------------------------------------------------------------------------------
# Register policy
# ------------------------------------------------------------------------------

# Every register of the RTL keeps its name and polarity, so that the sign-off
# structure check and the equivalence check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set sources {}
set list_file [open $::env(RTL_LIST)]
foreach line [split [read $list_file] "\n"] {
    if {[string trim $line] ne ""} {
        lappend sources [string trim $line]
    }
}
close $list_file

set box_options {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend box_options -blackbox $box
}

read_rtl -top $top {*}$box_options {*}$sources
link_design $top
read_sdc -read_dir $::env(SDC_DIR) $::env(SDC_FILE)

# Clock gates and isolation gates are instantiated by hand and must survive
# as written, also where their enable is constant.
set kept {}
foreach pattern $::env(SYNTH_KEEP_CELLS) {
    foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ $pattern"] {
        lappend kept $cell
    }
}
foreach pattern $::env(SYNTH_KEEP_INSTANCES) {
    foreach cell [get_cells -hierarchical -quiet $pattern] {
        lappend kept $cell
    }
}
if {[llength $kept] > 0} {
    set_dont_touch $kept
}
puts "kept instances: [llength $kept]"

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize -stages $report_dir/stages
write_netlist $netlist

report_results > $report_dir/synth_results.rpt
report_cell_usage > $report_dir/synth_cells.rpt
report_checks -path_count 5 > $report_dir/synth_paths.rpt

# ------------------------------------------------------------------------------
# Registers per clock
# ------------------------------------------------------------------------------

set counts [open $report_dir/synth_registers.rpt w]
puts $counts "# clock registers"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set flops 0
    foreach cell [all_registers -clock $name -cells -edge_triggered] {
        if {![get_property $cell is_macro] && ![string match *lgcp* [get_property $cell ref_name]]} {
            incr flops
        }
    }
    puts $counts "$name $flops"
}
close $counts
