# ==============================================================================
# eco1_patch.tcl: functional ECO 1 on the routed top
# ==============================================================================

set ::clock_tree_built 1
source $::env(FLOW_COMMON)/open.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FLOW_COMMON)/route_layers.tcl

set block  [ord::get_db_block]
set prefix $::env(ECO1_PREFIX)
source $::env(FLOW_DIR)/eco1_chains.tcl
set fanout $::env(ECO1_FANOUT)
source $::env(ECO1_PLAN)

# ------------------------------------------------------------------------------
# Start database
# ------------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

set start_insts {}
foreach inst [$block getInsts] {
    dict set start_insts [plain [$inst getName]] $inst
}
set start_nets {}
foreach net [$block getNets] {
    dict set start_nets [plain [$net getName]] $net
}
set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

set registers {}
foreach cell [all_registers -cells] {
    dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}

proc find_inst {name} {
    if {![dict exists $::start_insts $name]} {
        error "instance $name is not in the start database"
    }
    dict get $::start_insts $name
}

proc find_net {name} {
    if {![dict exists $::start_nets $name]} {
        error "net $name is not in the start database"
    }
    dict get $::start_nets $name
}

proc is_diode {inst} {
    string match *ANTENNA* [[$inst getMaster] getType]
}

# Input pins on a net, diodes aside, and output ports
proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
            incr count
        }
    }
    return $count
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nets that carry the root net's signal through buffers and inverter pairs
proc tree_nets {root} {
    set nets [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set cell [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_buf_* $cell]} {
                foreach out [output_nets [$iterm getInst]] {
                    lappend nets $out
                    lappend queue $out
                }
            } elseif {[string match sg13g2_inv_* $cell]} {
                foreach inner [output_nets [$iterm getInst]] {
                    foreach second [$inner getITerms] {
                        if {[$second isInputSignal] && [string match sg13g2_inv_* [[[$second getInst] getMaster] getName]]} {
                            foreach out [output_nets [$second getInst]] {
                                lappend nets $out
                                lappend queue $out
                            }
                        }
                    }
                }
            }
        }
    }
    return $nets
}

# Mean place of a net's pins
proc net_center {net} {
    set sx 0
    set sy 0
    set count 0
    foreach iterm [$net getITerms] {
        lassign [center [$iterm getInst]] x y
        incr sx $x
        incr sy $y
        incr count
    }
    if {$count == 0} {
        return {}
    }
    list [expr {$sx / $count}] [expr {$sy / $count}]
}

# The net of a root's tree nearest to a place that has room for one more load.
# Where every net of the tree is full, a buffer on the nearest one takes over
# its load nearest to the place, so that net keeps its count and the buffer
# has room.
proc pick_net {root place limit} {
    set best [nearest_net [tree_nets $root] $place $limit]
    if {$best ne "NULL"} {
        return $best
    }
    set full [nearest_net [tree_nets $root] $place 1000000]
    if {$full eq "NULL"} {
        error "[$root getName] has no pins to place a buffer by"
    }
    lassign $place x y
    set moved NULL
    foreach iterm [$full getITerms] {
        if {![$iterm isInputSignal] || [is_diode [$iterm getInst]]} {
            continue
        }
        lassign [center [$iterm getInst]] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$moved eq "NULL" || $distance < $moved_distance} {
            set moved $iterm
            set moved_distance $distance
        }
    }
    set name ${::prefix}fanout_[incr ::fanout_count]
    set buffer [new_inst $name $::env(ECO1_FANOUT_BUFFER)]
    set out [new_net ${name}_out]
    [$buffer findITerm A] connect $full
    [$buffer findITerm X] connect $out
    $moved disconnect
    $moved connect $out
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set ::touched [$full getName] $full
    puts "fanout buffer $name on [$full getName] takes [[$moved getInst] getName]/[[$moved getMTerm] getName]"
    return $out
}

proc nearest_net {nets place limit} {
    lassign $place x y
    set best NULL
    set best_distance 0
    foreach net $nets {
        if {[load_count $net] >= $limit} {
            continue
        }
        set middle [net_center $net]
        if {$middle eq {}} {
            continue
        }
        lassign $middle nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Start cells that drive nothing before the edit stay, so that only the ECO's
# own leftovers are removed
proc idle {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $::registers [$inst getName]] || [is_diode $inst]} {
        return 0
    }
    set outputs [output_nets $inst]
    if {[llength $outputs] == 0} {
        return 0
    }
    foreach net $outputs {
        if {[load_count $net] > 0} {
            return 0
        }
    }
    return 1
}
set idle_before {}
foreach inst [$block getInsts] {
    if {[idle $inst]} {
        dict set idle_before [$inst getName] 1
    }
}
puts "start cells driving nothing before the edit: [dict size $idle_before]"

# ------------------------------------------------------------------------------
# New cells and nets
# ------------------------------------------------------------------------------

set touched {}
set added {}
set new_nets {}

proc new_net {name} {
    if {![dict exists $::new_nets $name]} {
        if {[$::block findNet $name] ne "NULL"} {
            error "net $name of the plan is in the start database"
        }
        dict set ::new_nets $name [odb::dbNet_create $::block $name]
    }
    dict get $::new_nets $name
}

proc new_inst {name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name"
    }
    if {[$master isBlock]} {
        error "$name would copy the macro $master_name; cones stop at macros"
    }
    if {[$::block findInst $name] ne "NULL"} {
        error "instance $name of the plan is in the start database"
    }
    set inst [odb::dbInst_create $::block $master $name]
    dict set ::added $name $inst
    return $inst
}

# Added flops are scan flops, as every flop of the top is
set scan_twin {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set cells {}
foreach entry $eco_added {
    lassign $entry name master sibling pins
    if {![dict exists $scan_twin $master]} {
        error "added flop $name is a $master, which has no scan twin"
    }
    dict set cells $name [list [new_inst $name [dict get $scan_twin $master]] $pins]
}
foreach entry $eco_gates {
    lassign $entry name master pins
    dict set cells $name [list [new_inst $name $master] $pins]
}

# ------------------------------------------------------------------------------
# Target places
# ------------------------------------------------------------------------------

# Each new cell goes to the mean place of what it connects to: the changed
# registers it feeds, the drivers of small start nets it reads, and the other
# new cells. Large trees (resets, enables) pull nothing.
set anchors {}
set links {}
dict for {name cell} $cells {
    dict set anchors $name {}
    dict set links $name {}
}
foreach entry $eco_changed {
    lassign $entry inst_name pins
    set inst [find_inst $inst_name]
    foreach pin $pins {
        lassign $pin pin_name kind net
        if {$kind eq "new"} {
            dict lappend net_anchor $net [center $inst]
        }
    }
}
dict for {name cell} $cells {
    lassign $cell inst pins
    foreach pin $pins {
        lassign $pin pin_name kind net
        if {$kind eq "net"} {
            set root [find_net $net]
            if {[llength [tree_nets $root]] <= 2} {
                set source [driver_inst $root]
                if {$source ne "NULL"} {
                    dict lappend anchors $name [center $source]
                }
            }
        } elseif {$kind eq "new"} {
            dict lappend net_cells $net $name
        }
    }
}
foreach entry $eco_moved {
    lassign $entry inst_name pin_name register
    dict lappend anchors $register [center [find_inst $inst_name]]
}
if {[info exists net_anchor]} {
    dict for {net places} $net_anchor {
        if {[info exists net_cells] && [dict exists $net_cells $net]} {
            foreach name [dict get $net_cells $net] {
                foreach place $places {
                    dict lappend anchors $name $place
                }
            }
        }
    }
}
if {[info exists net_cells]} {
    dict for {net names} $net_cells {
        foreach name $names {
            foreach other $names {
                if {$other ne $name} {
                    dict lappend links $name $other
                }
            }
        }
    }
}

set places {}
for {set round 0} {$round < 40} {incr round} {
    set next {}
    dict for {name cell} $cells {
        set points [dict get $anchors $name]
        foreach other [dict get $links $name] {
            if {[dict exists $places $other]} {
                lappend points [dict get $places $other]
            }
        }
        if {[llength $points]} {
            set sx 0
            set sy 0
            foreach point $points {
                incr sx [lindex $point 0]
                incr sy [lindex $point 1]
            }
            dict set next $name [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
        }
    }
    set places $next
}
dict for {name cell} $cells {
    if {![dict exists $places $name]} {
        error "no place found for $name: it connects to nothing placed"
    }
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

set tie_count 0
set fanout_count 0
proc resolve {kind net place} {
    switch $kind {
        new {
            return [new_net $net]
        }
        net {
            set chosen [pick_net [find_net $net] $place $::fanout]
            dict set ::touched [$chosen getName] $chosen
            return $chosen
        }
        const {
            set tie [expr {$net ? $::env(TIEHI_CELL_AND_PORT) : $::env(TIELO_CELL_AND_PORT)}]
            lassign $tie master port
            set name ${::prefix}tie_[incr ::tie_count]
            set inst [new_inst $name $master]
            set tie_net [new_net ${name}_out]
            [$inst findITerm $port] connect $tie_net
            lassign $place x y
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            return $tie_net
        }
    }
    error "unknown reference $kind $net"
}

dict for {name cell} $cells {
    lassign $cell inst pins
    lassign [dict get $places $name] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setOrient R0
    $inst setPlacementStatus PLACED
    foreach pin $pins {
        lassign $pin pin_name kind net
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} {
            error "$name has no pin $pin_name"
        }
        $iterm connect [resolve $kind $net [dict get $places $name]]
    }
}

# Clocks of the added flops: a leaf of the sibling register's tree, near the
# flop, below the fanout limit
set clock_leaves {}
foreach entry $eco_added {
    lassign $entry name master sibling pins
    set inst [dict get $added $name]
    set sibling_clock [[find_inst $sibling] findITerm CLK]
    set leaf [$sibling_clock getNet]
    set root $leaf
    while {1} {
        set source [driver_inst $root]
        if {$source eq "NULL" || ![string match sg13g2_buf_* [[$source getMaster] getName]]} {
            break
        }
        set root [[$source findITerm A] getNet]
    }
    set best NULL
    lassign [dict get $places $name] x y
    foreach net [tree_nets $root] {
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [dict exists $registers [[$iterm getInst] getName]]} {
                incr sinks
            }
        }
        if {$sinks == 0 || [load_count $net] >= $::env(ECO1_CLOCK_FANOUT)} {
            continue
        }
        lassign [net_center $net] nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "no leaf of [$root getName] has room for $name"
    }
    [$inst findITerm CLK] connect $best
    dict set touched [$best getName] $best
    dict set clock_leaves $name [$best getName]
    puts [format "clock of %s: leaf %s, %d loads, %.1f um away" $name [$best getName] [load_count $best] \
        [expr {$best_distance / 1000.0}]]
}

# The added flops stay off the chains: the scan enable on SCE, from a net of
# its tree near the flop, and the flop's own output on SCD
set scan_enable_root [find_net $::env(SCAN_ENABLE_PORT)]
foreach entry $eco_added {
    lassign $entry name
    set inst [dict get $added $name]
    set enable [pick_net $scan_enable_root [dict get $places $name] $::fanout]
    [$inst findITerm SCE] connect $enable
    dict set touched [$enable getName] $enable
    set own_q [[$inst findITerm Q] getNet]
    if {$own_q eq "NULL"} {
        set own_q [new_net ${name}_scan_hold]
        [$inst findITerm Q] connect $own_q
    }
    [$inst findITerm SCD] connect $own_q
    puts "scan of $name: SCE on [$enable getName], off the chains"
}

# Loads of an old register in unchanged cones move to the new register
foreach entry $eco_moved {
    lassign $entry inst_name pin_name register net_name
    set iterm [[find_inst $inst_name] findITerm $pin_name]
    set old [$iterm getNet]
    dict set touched [$old getName] $old
    set net [new_net $net_name]
    $iterm disconnect
    $iterm connect $net
    dict set touched $net_name $net
    puts "moved $inst_name/$pin_name from [$old getName] to $net_name"
}

# Changed registers take the new cones on their functional pins
foreach entry $eco_changed {
    lassign $entry inst_name pins
    set inst [find_inst $inst_name]
    foreach pin $pins {
        lassign $pin pin_name kind net
        set iterm [$inst findITerm $pin_name]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            dict set touched [$old getName] $old
        }
        $iterm disconnect
        $iterm connect [resolve $kind $net [center $inst]]
    }
}

# ------------------------------------------------------------------------------
# Removed registers and dead logic
# ------------------------------------------------------------------------------

set removed {}

proc remove_inst {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set ::touched [$net getName] $net
        }
    }
    dict set ::removed [$inst getName] [[$inst getMaster] getName]
    odb::dbInst_destroy $inst
}

# A removed register leaves its scan chain joined around it
foreach inst_name $eco_removed {
    set inst [find_inst $inst_name]
    set q_net [[$inst findITerm Q] getNet]
    set scan_in [$inst findITerm SCD]
    if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL" && $q_net ne "NULL"} {
        if {[llength [$q_net getBTerms]]} {
            error "removed register $inst_name drives a port"
        }
        set chain [$scan_in getNet]
        foreach iterm [$q_net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $chain
            }
        }
        dict set touched [$chain getName] $chain
    }
    remove_inst $inst
}

# Cells left driving nothing, and their diodes, until none is left
while {1} {
    set dead {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $added $name] || [dict exists $idle_before $name]} {
            continue
        }
        if {[idle $inst]} {
            lappend dead $inst
        }
    }
    if {[llength $dead] == 0} {
        break
    }
    foreach inst $dead {
        foreach net [output_nets $inst] {
            foreach iterm [$net getITerms] {
                if {[is_diode [$iterm getInst]]} {
                    remove_inst [$iterm getInst]
                }
            }
        }
        remove_inst $inst
    }
}

# Nets left without pins go
set dropped 0
dict for {name net} $touched {
    if {[$block findNet $name] eq "NULL"} {
        dict unset touched $name
        continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr dropped
    }
}
puts "ECO edit: [dict size $added] cells added, [dict size $removed] removed, $dropped nets dropped"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Every start cell is locked, so that only the new cells find sites
proc lock_start {} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_places [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
}

proc unlock_start {} {
    set moved {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_places $name]} {
            continue
        }
        lassign [dict get $::start_places $name] location orient status
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            lappend moved $name
        }
        $inst setPlacementStatus $status
    }
    if {[llength $moved]} {
        error "start cells moved: [lrange $moved 0 9]"
    }
}

lock_start
detailed_placement
unlock_start
check_placement -verbose
global_connect

foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set touched [$net getName] $net
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "nets routed again: [dict size $touched]"

global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/eco1_congestion.rpt
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORT_DIR)/eco1_drc.rpt -verbose 1

if {[info exists ::env(LOOP_NET_LAYERS)]} {
    source $::env(LOOP_NET_HOOK)
    if {[llength $loop_nets] > 0} {
        detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::env(MAX_ROUTING_LAYER) \
            -output_drc $::env(REPORT_DIR)/eco1_drc.rpt -verbose 1
    }
}

# Rerouted nets can break the antenna rule again; the diodes are placed with
# the start cells held. Each route of the stage is followed by this.
proc repair_eco_antennas {label} {
    for {set round 1} {$round <= 3} {incr round} {
        set violations [check_antennas]
        puts "antenna $label round $round: $violations nets"
        if {$violations == 0} {
            break
        }
        repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
        lock_start
        detailed_placement
        unlock_start
        global_connect
        detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::env(MAX_ROUTING_LAYER) \
            -output_drc $::env(REPORT_DIR)/eco1_drc.rpt -verbose 1
    }
    set violations [check_antennas]
    if {$violations > 0} {
        error "$violations nets still break the antenna rule after the $label route"
    }
    puts "router markers left: [finish_route]"
}
repair_eco_antennas edit

# ------------------------------------------------------------------------------
# Timing on the routed wires
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/eco1_timing.tcl

tee -quiet -file $::env(REPORT_DIR)/eco1_antennas.rpt {check_antennas -verbose}
tee -quiet -file $::env(REPORT_DIR)/eco1_wiring.rpt {check_wiring -verbose}

# ------------------------------------------------------------------------------
# Cell lists and scan chains
# ------------------------------------------------------------------------------

set cell_list [open $::env(REPORT_DIR)/eco1_cells.rpt w]
puts $cell_list "# change cell master"
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name]} {
        continue
    }
    set change [expr {[dict exists $repair_cells $name] ? "repair" : "added"}]
    puts $cell_list "$change $name [[$inst getMaster] getName]"
}
dict for {name master} $removed {
    puts $cell_list "removed $name $master"
}
dict for {name leaf} $clock_leaves {
    puts $cell_list "clock $name $leaf"
}
close $cell_list

# The frozen table's exceptions, named as sign-off prints them: the start
# cells removed and the flops added
set except [open $::env(REPORT_DIR)/eco1_frozen_except.txt w]
dict for {name master} $removed {
    puts $except [plain $name]
}
foreach entry $eco_added {
    puts $except [plain [lindex $entry 0]]
}
close $except

check_scan_chains $::env(ECO1_START_CHAINS) $::env(REPORT_DIR)/scan_chains.rpt

write_db $::env(STAGE_OUTPUT)
write_def $::env(STAGE_DEF)
puts "stage eco1 written"
