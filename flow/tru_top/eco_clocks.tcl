# ==============================================================================
# eco_clocks.tcl: link and ring trees delayed to the core tree
# ==============================================================================

# In scan shift every clock port carries the one test clock. The core tree is
# balanced against the slices' own latency and reaches its registers about
# 2 ns after the link and ring trees at the slow corner, so the crossings into
# core registers fail hold there. A chain of buffers at the root of each of
# the two trees delays it to the core tree's mean latency. Both clocks are
# asynchronous to the core in function, and their port budgets count from
# the mean arrival at their registers, so the delay costs nothing else.
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/open.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FLOW_COMMON)/route_layers.tcl

set block [ord::get_db_block]
source $::env(FLOW_COMMON)/eco_route.tcl
set stage_cell [[ord::get_db] findMaster sg13g2_buf_4]

# ------------------------------------------------------------------------------
# Latency on the routed wires
# ------------------------------------------------------------------------------

source $::env(FLOW_COMMON)/parasitics.tcl
extract_corners [file rootname $::env(STAGE_OUTPUT)]
read_corner_parasitics [file rootname $::env(STAGE_OUTPUT)]

# Mean arrival at the clock pins of a clock's registers, slow corner
proc mean_latency {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$total / $count}
}

set target [mean_latency clk_core]
puts [format "clk_core mean latency %.3f ns" $target]

# ------------------------------------------------------------------------------
# Delay chains
# ------------------------------------------------------------------------------

global_route -start_incremental

set chains {}
foreach clock {clk_lnk clk_ring} {
    set start [mean_latency $clock]
    set port  [$block findBTerm $clock]
    set x [[$port getBBox] xMin]
    set y [[$port getBBox] yMin]
    set x [expr {$x < [[$block getDieArea] xMax] / 2 ? $x + 5000 : $x - 10000}]

    # Each stage takes the loads of the net before it; stages are added while
    # the tree stays more than half a stage short of the target
    set tail [$port getNet]
    set stages 0
    set latency $start
    set step 0.0
    while {$stages < 40 && $target - $latency > $step / 2} {
        set name eco_${clock}_delay_$stages
        set inst [odb::dbInst_create $block $stage_cell $name]
        set net  [odb::dbNet_create $block ${name}_out]
        foreach iterm [$tail getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        [$inst findITerm A] connect $tail
        [$inst findITerm X] connect $net
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend chains $inst
        set tail $net
        incr stages
        set previous $latency
        set latency [mean_latency $clock]
        set step [expr {$latency - $previous}]
    }
    puts [format "%s: %d stages, mean latency %.3f to %.3f ns" $clock $stages $start $latency]
}

# ------------------------------------------------------------------------------
# Legal places and routes
# ------------------------------------------------------------------------------

# Cells that the legalizer moves lose their wires, and every net of a moved
# or new cell is routed again
set before [record_places]
detailed_placement
check_placement -verbose
global_connect

route_again [signal_nets [changed_cells $before $chains]] $::env(REPORT_DIR)/eco_clocks_drc.rpt
finish_eco_route
tee -quiet -file $::env(REPORT_DIR)/eco_clocks_antennas.rpt {check_antennas -verbose}

write_db $::env(STAGE_OUTPUT)
write_def $::env(STAGE_DEF)
puts "stage eco_clocks written"
