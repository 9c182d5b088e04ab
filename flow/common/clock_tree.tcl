# ==============================================================================
# clock_tree.tcl: clock tree with setup and hold repair
# ==============================================================================

source $::env(FLOW_COMMON)/open.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FLOW_COMMON)/route_layers.tcl
source $::env(FLOW_DIR)/place.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clocks at the clock pins
# ------------------------------------------------------------------------------

# Taken with ideal clocks, before any pin leaves its net
source $::env(FLOW_COMMON)/clock_domains.tcl
set domains [clock_domains]

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocked the SRAMs
# 1.1 ns ahead of the lane registers. Their clock pins are taken off before
# the tree and joined to the register tree after it.
proc clocks_registers {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
            return 1
        }
    }
    return 0
}

# The registers on each macro clock pin's net are kept, so that the pin goes
# back onto a leaf of its own clock: at the top the nearest leaf can belong to
# another clock's tree.
proc net_registers {net} {
    set names {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
            dict set names [[$iterm getInst] getName] 1
        }
    }
    return $names
}

set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pins {}
    set registers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [clocks_registers $net]} {
            if {[llength $pins] > 0 && [dict keys [net_registers $net]] ne [dict keys $registers]} {
                error "[$inst getName]: clock pins on different clock nets"
            }
            set registers [net_registers $net]
            lappend pins $iterm
        }
    }
    foreach iterm $pins {
        $iterm disconnect
    }
    if {[llength $pins] > 0} {
        lappend macro_clocks $inst [list $pins $registers]
    }
}

# ------------------------------------------------------------------------------
# Planned trunk
# ------------------------------------------------------------------------------

# A level with a trunk of its own leaves the tree builder only the nets below
# its taps (tree_nets)
set tree_options {}
if {[info exists ::env(CLOCK_TRUNK_TCL)] && $::env(CLOCK_TRUNK_TCL) ne ""} {
    source $::env(CLOCK_TRUNK_TCL)
    lappend tree_options -clk_nets $tree_nets
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# The cells' fanout limit of 8 binds the leaves of the tree too, and the skew
# bound keeps the port registers near the mean arrival that the budgets use.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -max_skew [expr {[info exists ::env(CTS_MAX_SKEW)] ? $::env(CTS_MAX_SKEW) : 0.15}] \
    {*}$tree_options

# A leaf is of a macro's own clock when it clocks a register that shared the
# macro's clock net before the tree
proc leaf_nets {} {
    set leaves {}
    foreach net [$::block getNets] {
        set driver NULL
        set sinks 0
        set registers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr sinks
                if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
                    lappend registers [[$iterm getInst] getName]
                }
            }
        }
        if {$driver ne "NULL" && [llength $registers] > 0} {
            lappend leaves [list $net $sinks {*}[[$driver getInst] getLocation] $registers]
        }
    }
    return $leaves
}

proc same_clock {leaf_registers registers} {
    foreach name $leaf_registers {
        if {[dict exists $registers $name]} {
            return 1
        }
    }
    return 0
}

# An SRAM's write data needs 0.25 to 0.41 ns of hold at the fast corner.
# Clocked from a leaf, each data bit of the slice took two delay cells and a
# buffer, so a macro hangs MACRO_CLOCK_LEVELS tree buffers above a leaf. A
# full net on the way is passed over, because the tree's fanout changes from
# build to build. The macro takes the highest net within those levels that
# has room for its pins (A_CLK and A_BIST_CLK count as two).
proc climb {net pins levels} {
    set climbed 0
    set target $net
    set reached 0
    while {$climbed < $levels} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} {
            break
        }
        set input [[$driver findITerm A] getNet]
        if {$input eq "NULL"} {
            break
        }
        set net $input
        incr climbed
        if {[llength [$input getITerms]] - 1 + $pins <= 8} {
            set target $input
            set reached $climbed
        }
    }
    list $target $reached
}

# Among the leaves of its own clock within 100 um of the nearest one with
# room, a macro takes the one from which it climbs furthest
set levels [expr {[info exists ::env(MACRO_CLOCK_LEVELS)] ? $::env(MACRO_CLOCK_LEVELS) : 0}]
set leaves [leaf_nets]
foreach {inst entry} $macro_clocks {
    lassign $entry pins registers
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set candidates {}
    foreach leaf $leaves {
        lassign $leaf net sinks leaf_x leaf_y leaf_registers
        if {![same_clock $leaf_registers $registers]} {
            continue
        }
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        lassign [climb $net [llength $pins] $levels] target climbed
        if {$climbed == 0 && $sinks + [llength $pins] > 8} {
            continue
        }
        lappend candidates [list $target $climbed $distance]
    }
    if {[llength $candidates] == 0} {
        error "no leaf of the clock tree of [$inst getName] has room for it"
    }
    set candidates [lsort -integer -index 2 $candidates]
    set reach [expr {[lindex $candidates 0 2] + 100000}]
    set best [lindex $candidates 0]
    foreach candidate $candidates {
        if {[lindex $candidate 2] > $reach} {
            break
        }
        if {[lindex $candidate 1] > [lindex $best 1]} {
            set best $candidate
        }
    }
    lassign $best net climbed distance
    foreach iterm $pins {
        $iterm connect $net
    }
    set leaves [leaf_nets]
    puts "clock of [$inst getName] on [$net getName], $climbed above a leaf [expr {$distance / 1000.0}] um away"
    if {$climbed < $levels} {
        error "[$inst getName] hangs $climbed tree buffers above a leaf, MACRO_CLOCK_LEVELS is $levels"
    }
}

# ------------------------------------------------------------------------------
# Constraints after the tree
# ------------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, so the
# constraints are read again now that the tree exists
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A planned trunk is balanced on the built tree
if {[llength $tree_options] > 0} {
    balance_trunk
}
repair_clock_nets
detailed_placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Hold into the SRAMs needs the wider margin
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
remove_dead_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage clock_tree
tee -quiet -append -file $::env(REPORT_DIR)/clock_tree.rpt {report_worst_slack -min}
tee -quiet -append -file $::env(REPORT_DIR)/clock_tree.rpt {report_clock_skew}

# Every clock pin keeps the one clock that it had before the tree
check_clock_domains $domains
write_db $::env(STAGE_OUTPUT)
