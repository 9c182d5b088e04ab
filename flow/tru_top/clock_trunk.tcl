# ==============================================================================
# clock_trunk.tcl: planned core clock trunk and taps of the top
# ==============================================================================

# Sourced by the clock tree stage once the macro clock pins are off their
# nets. It leaves the tap nets in tree_nets for the tree builder and defines
# balance_trunk, which the stage calls on the built tree.

set dbu         [$block getDbUnitsPerMicron]
set trunk_cell  [[ord::get_db] findMaster $::env(TRUNK_CELL)]
set tap_cell    [[ord::get_db] findMaster $::env(TAP_CELL)]
set port_net    [[$block findBTerm clk_core] getNet]
set trunk_insts {}
set trunk_nets  {}

# ------------------------------------------------------------------------------
# Floorplan geometry
# ------------------------------------------------------------------------------

# The spine lies between the south and north slice rows, and the centre
# channel between the west and east slice columns
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SLICE)} {
        lappend slices $inst
    }
}
if {[llength $slices] != 4} {
    error "clock trunk: expected 4 slices, found [llength $slices]"
}
set spine_bottom 0
set spine_top    [[$block getDieArea] yMax]
set channel_west 0
set channel_east [[$block getDieArea] xMax]
set centre_y_die [expr {[[$block getDieArea] yMax] / 2}]
set centre_x_die [expr {[[$block getDieArea] xMax] / 2}]
foreach slice $slices {
    set box [$slice getBBox]
    if {[$box yMin] > $centre_y_die} {
        set spine_top [expr {min($spine_top, [$box yMin])}]
    } else {
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    }
    if {[$box xMin] > $centre_x_die} {
        set channel_east [expr {min($channel_east, [$box xMin])}]
    } else {
        set channel_west [expr {max($channel_west, [$box xMax])}]
    }
}
set core        [$block getCoreArea]
set spine_west  [$core xMin]
set spine_east  [$core xMax]
set spine_mid   [expr {($spine_bottom + $spine_top) / 2}]
set channel_x   [expr {($channel_west + $channel_east) / 2}]
set columns     $::env(TRUNK_COLUMNS)
set column_step [expr {double($spine_east - $spine_west) / $columns}]

# ------------------------------------------------------------------------------
# Cells on planned sites
# ------------------------------------------------------------------------------

# The site nearest a planned point in a row that has room for the cell. The
# rows are cut clear of the SRAMs and their halo, so a point on an SRAM moves
# to the rows between them.
proc planned_site {master x y} {
    set width [$master getWidth]
    set best {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box xMax] - [$box xMin] < $width} {
            continue
        }
        set site [[$row getSite] getWidth]
        set site_x [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}]
        set site_x [expr {max([$box xMin], min($site_x, [$box xMax] - $width))}]
        set distance [expr {abs($site_x - $x) + abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $site_x [$box yMin] [$row getOrient]]
        }
    }
    if {$best eq ""} {
        error "clock trunk: no row near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
    }
    lrange $best 1 end
}

proc planned_buffer {name master x y input} {
    lassign [planned_site $master $x $y] site_x site_y orient
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient $orient
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus FIRM
    set output [odb::dbNet_create $::block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    lappend ::trunk_insts $inst
    lappend ::trunk_nets $output
    return $output
}

proc um {value} {
    expr {round($value * $::dbu)}
}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# The root stands in the north margin's rows at the port, and the trunk
# comes down the centre channel, which has no rows, into the spine's top row
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set port_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set sinks {}
foreach iterm [$port_net getITerms] {
    lappend sinks $iterm
}
set root  [planned_buffer clk_trunk_root  $trunk_cell $port_x [$port_box yMin] $port_net]
set entry [planned_buffer clk_trunk_entry $trunk_cell $channel_x [expr {$spine_top - [um 3.78]}] $root]

# The registers' branch runs to the spine's centre line and out to both
# halves, each half to two column pairs, each pair to four taps
set centre [planned_buffer clk_trunk_centre $trunk_cell $channel_x $spine_mid $entry]
set taps {}
foreach {side first} {west 0 east 4} {
    set half_x [expr {$spine_west + ($first + 2) * $column_step}]
    set half [planned_buffer clk_trunk_$side $trunk_cell $half_x $spine_mid $centre]
    foreach pair {0 2} {
        set column [expr {$first + $pair}]
        set pair_x [expr {$spine_west + ($column + 1) * $column_step}]
        set pair_net [planned_buffer clk_trunk_pair$column $trunk_cell $pair_x $spine_mid $half]
        foreach tap_column [list $column [expr {$column + 1}]] {
            set tap_x [expr {$spine_west + ($tap_column + 0.5) * $column_step}]
            foreach {half_name tap_y} [list s [expr {($spine_bottom + $spine_mid) / 2}] \
                                            n [expr {($spine_mid + $spine_top) / 2}]] {
                set name clk_tap_$tap_column$half_name
                dict set taps $tap_column$half_name [planned_buffer $name $tap_cell $tap_x $tap_y $pair_net]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Slice clock gates
# ------------------------------------------------------------------------------

# Each slice's clock gate stands beside the slice's clock pin in the spine's
# edge row, and a branch from the trunk entry feeds the two gates of each
# slice column. The slice's clock pin loads the gate with about 80 fF, so a
# buffer beside the gate drives the pin.
set gate_pins {}
foreach slice $slices {
    set pin [$slice findITerm clk_core]
    set gated [$pin getNet]
    set gate NULL
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "NULL" || ![string match *lgcp* [[$gate getMaster] getName]]} {
        error "clock trunk: [$slice getName] has no clock gate on its clock pin"
    }
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[[$slice getBBox] yMin] >= $spine_top} {
        set gate_y [expr {$spine_top - [um 3.78]}]
    } else {
        set gate_y $spine_bottom
    }
    lassign [planned_site [$gate getMaster] $pin_x $gate_y] site_x site_y orient
    $gate setOrient $orient
    $gate setLocation $site_x $site_y
    $gate setPlacementStatus FIRM
    dict lappend gate_pins [expr {$pin_x < $channel_x ? "west" : "east"}] [$gate findITerm CLK]

    set held [$slice isDoNotTouch]
    $slice setDoNotTouch 0
    $pin disconnect
    set driven [planned_buffer clk_trunk_[$slice getName] $trunk_cell \
        [expr {$site_x + [[$gate getMaster] getWidth]}] $site_y $gated]
    $pin connect $driven
    $slice setDoNotTouch $held
}

# The gates are held as instantiated, so each is freed for its new clock only
foreach side {west east} {
    set pins [dict get $gate_pins $side]
    set box [[lindex $pins 0] getBBox]
    set branch [planned_buffer clk_trunk_slices_$side $trunk_cell [$box xMin] $spine_mid $entry]
    foreach iterm $pins {
        set gate [$iterm getInst]
        $gate setDoNotTouch 0
        $iterm disconnect
        $iterm connect $branch
        $gate setDoNotTouch 1
    }
}

# ------------------------------------------------------------------------------
# Registers onto the taps
# ------------------------------------------------------------------------------

# Every other pin of the port's net goes to the tap of its column and half
set counts {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[string match clk_trunk_* [$inst getName]] || [$iterm getNet] ne $port_net} {
        continue
    }
    lassign [$inst getLocation] x y
    set column [expr {max(0, min($columns - 1, int(($x - $spine_west) / $column_step)))}]
    set key $column[expr {$y < $spine_mid ? "s" : "n"}]
    $iterm disconnect
    $iterm connect [dict get $taps $key]
    dict incr counts $key
}
foreach key [lsort -dictionary [dict keys $taps]] {
    if {![dict exists $counts $key]} {
        error "clock trunk: tap $key has no register"
    }
}
puts "clock trunk: [llength $trunk_insts] buffers, registers on taps: $counts"

set remaining [llength [$port_net getITerms]]
if {$remaining != 1} {
    error "clock trunk: $remaining pins left on the clock port's net"
}

# ------------------------------------------------------------------------------
# Tree builder's nets
# ------------------------------------------------------------------------------

# Repair and the later stages keep the trunk's cells and the nets between
# them as planned. The tap nets stay free, because the tree builder builds
# on them.
set tap_names [lmap net [dict values $taps] {$net getName}]
foreach inst $trunk_insts {
    $inst setDoNotTouch 1
}
foreach net $trunk_nets {
    if {[$net getName] ni $tap_names} {
        $net setDoNotTouch 1
    }
}

# Only the taps get a tree; the other clocks keep theirs from their ports
set tree_nets [lmap key [lsort -dictionary [dict keys $taps]] {[dict get $taps $key] getName}]
foreach port {clk_lnk clk_ring} {
    lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}

# ------------------------------------------------------------------------------
# Balance on the built tree
# ------------------------------------------------------------------------------

# The tree builder balances each tap's tree on its own, so a tap with fewer
# registers comes out shallower. Buffers beside each early tap first delay it
# to the latest one. Buffers after the trunk's centre then delay all taps
# until the registers' mean arrival follows the slices' clock pins by the
# slices' own latency (SLICE_CLOCK_LATENCY), as the tree builder balances
# them without a trunk. The buffers are counted from the gap and the delay
# of one of them (TRUNK_DELAY_STEP), and a second round takes up the rest.
proc tap_of {pin} {
    while {1} {
        set net [get_nets -of_objects $pin]
        if {[regexp {^clk_tap_[0-9]+[ns]_out$} [get_full_name $net]]} {
            return [get_full_name $net]
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] == 0} {
            error "clock trunk: [get_full_name $pin] is on no tap"
        }
        set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    }
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    expr {$total / [llength $pins]}
}

proc delay_branch {net master name count} {
    set driver [$net getFirstDriverInst]
    set held [list [$net isDoNotTouch] [$driver isDoNotTouch]]
    $net setDoNotTouch 0
    $driver setDoNotTouch 0
    lassign [$driver getLocation] x y
    set location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
    set added {}
    for {set index 0} {$index < $count} {incr index} {
        lappend added [insert_buffer -buffer_cell [$master getName] -net [get_nets [$net getName]] \
            -location $location -buffer_name ${name}_delay -net_name ${name}_delay_out]
    }
    $net setDoNotTouch [lindex $held 0]
    $driver setDoNotTouch [lindex $held 1]
    return $added
}

proc balance_trunk {} {
    set registers {}
    foreach pin [get_pins -of_objects [all_registers -clock [get_clocks clk_core]] -filter "is_clock == 1"] {
        set reference [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match sg13g2_* $reference] && ![string match *lgcp* $reference]} {
            dict lappend registers [tap_of $pin] $pin
        }
    }
    set all_pins [concat {*}[dict values $registers]]
    set slice_pins [get_pins u_slice*/clk_core]
    set step $::env(TRUNK_DELAY_STEP)
    set added {}

    # Taps to the latest one, then a second round for what the first left
    set means [dict map {tap pins} $registers {mean_arrival $pins}]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    foreach round {0 1} {
        dict for {tap mean} $means {
            set count [expr {round(($latest - $mean) / $step)}]
            if {$count > 0} {
                set name [string range $tap 0 end-4]
                lappend added {*}[delay_branch [$::block findNet $tap] $::tap_cell $name $count]
            }
        }
        estimate_parasitics -placement
        set means [dict map {tap pins} $registers {mean_arrival $pins}]
    }

    # All taps to the slices' clock pins plus the slices' own latency
    set target [expr {[mean_arrival $slice_pins] + $::env(SLICE_CLOCK_LATENCY)}]
    foreach round {0 1} {
        set count [expr {round(($target - [mean_arrival $all_pins]) / $step)}]
        if {$count > 0} {
            lappend added {*}[delay_branch [$::block findNet clk_trunk_centre_out] $::trunk_cell clk_trunk_centre $count]
            estimate_parasitics -placement
        }
    }

    foreach inst $added {
        set inst [$::block findInst [get_full_name $inst]]
        $inst setDoNotTouch 1
        [[$inst findITerm X] getNet] setDoNotTouch 1
    }
    # The tree is held where it stands, so that repair moves none of its
    # cells off the supply rails that sag most, which change with the grid
    detailed_placement
    set held 0
    set nets [list [$::block findNet clk_trunk_root_out]]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] || ![string match sg13g2_buf* [[$inst getMaster] getName]]} {
                    continue
                }
                $inst setPlacementStatus FIRM
                incr held
                lappend next [[$inst findITerm X] getNet]
            }
        }
        set nets $next
    }

    set means [dict map {tap pins} $registers {mean_arrival $pins}]
    puts [format "clock trunk: %d cells held, %d delay buffers, tap means %.3f to %.3f ns, registers %.3f ns, slice pins %.3f ns" \
        $held [llength $added] [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] \
        [mean_arrival $all_pins] [mean_arrival $slice_pins]]
}
