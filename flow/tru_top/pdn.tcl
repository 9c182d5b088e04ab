# ==============================================================================
# pdn.tcl: top power grid on VDD_AON, VDD_CAP and VSS
# ==============================================================================

set power       $::env(POWER_NET)
set slice_power $::env(SLICE_POWER_NET)
set ground      $::env(GROUND_NET)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set tm1   [$tech findLayer TopMetal1]
set tm2   [$tech findLayer TopMetal2]

# Every coordinate lands on the kit's 5 nm drawing grid. The spine's straps
# are spaced by quarters and eighths of its height, which left TopMetal1,
# TopMetal2 and TopVia2 shapes between grid points at 110 rows.
set grid [$tech getManufacturingGrid]

proc dbu {value} {
    expr {round($value * $::dbu / $::grid) * $::grid}
}

proc micron {value} {
    expr {double($value) / $::dbu}
}

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net $power       -pin_pattern {^VDD$}        -power
add_global_connection -net $power       -pin_pattern {^VDD!$}       -power
add_global_connection -net $power       -pin_pattern {^VDDARRAY!$}  -power
add_global_connection -net $ground      -pin_pattern {^VSS!?$}      -ground
add_global_connection -net $slice_power -inst_pattern {u_slice.*} -pin_pattern {^VDD_CAP$} -power
global_connect

set_voltage_domain -name CORE -power $power -ground $ground -secondary_power $slice_power

# ------------------------------------------------------------------------------
# Rails, spine straps and SRAMs
# ------------------------------------------------------------------------------

# Metal1 rails reach TopMetal1 straps by via stacks wherever TopMetal1 is
# free: in the spine, the margins and the centre channel. The slices'
# obstructions cut the straps above the array. Each stack blocks every
# Metal2 and Metal4 track under its strap, so the straps are narrow and
# sparse: at 5 um every 20 um they took a quarter of those tracks.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 35.6 -pitch 75.6 -offset 20.0 -nets [list $power $ground]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The SRAMs' supply pins run upright on Metal4
define_pdn_grid -name sram -macro -cells $::env(SRAM) -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.2 -spacing 17.7 -pitch 37.8 -offset 1.0 -nets [list $power $ground]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# ------------------------------------------------------------------------------
# Floorplan figures
# ------------------------------------------------------------------------------

set die    [$block getDieArea]
set die_w  [micron [$die xMax]]
set die_h  [micron [$die yMax]]
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SLICE)} {
        lappend slices $inst
    }
}
if {[llength $slices] != 4} {
    error "expected 4 slices, found [llength $slices]"
}

set west_edges {}
set south_edges {}
foreach slice $slices {
    set box [$slice getBBox]
    lappend west_edges [micron [$box xMin]] [micron [$box xMax]]
    lappend south_edges [micron [$box yMin]] [micron [$box yMax]]
}
set west_edges  [lsort -real -unique $west_edges]
set south_edges [lsort -real -unique $south_edges]
lassign $west_edges  west_outer channel_west channel_east east_outer
lassign $south_edges south_outer spine_bottom spine_top north_outer
set channel_mid [expr {($channel_west + $channel_east) / 2}]

set trunk   $::env(TRUNK_WIDTH)
set finger  $::env(FINGER_WIDTH)
set pitch   $::env(FINGER_PITCH)
set strap   $::env(SPINE_STRAP_WIDTH)
set bus     $::env(EDGE_BUS_WIDTH)

# TopMetal2 wider than 5 um needs 5 um of space along a run of 50 um
set gap_wide 5.0
set gap_tm1  2.0
set finger_gap 10.0
set corridor [expr {$west_outer - $gap_wide - 2.0}]

# ------------------------------------------------------------------------------
# Wires, vias and pins
# ------------------------------------------------------------------------------

set wires {}

# The kit's slit rule allows no TopMetal1 or TopMetal2 area wider than
# 30 um in both directions. A wider shape is drawn as strips along its
# length, at most 28 um wide and 5 um apart, which the fingers, spine
# straps and tap bars that cross it join again.
set strip_max 28.0
set strip_gap $gap_wide

proc wire {net layer x1 y1 x2 y2} {
    set net_object [$::block findNet $net]
    set swire [lindex [$net_object getSWires] 0]
    if {$swire eq ""} {
        set swire [odb::dbSWire_create $net_object ROUTED]
    }
    set width [expr {min($x2 - $x1, $y2 - $y1)}]
    if {$width <= $::strip_max} {
        odb::dbSBox_create $swire $layer [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2] STRIPE
        lappend ::wires [list $net [$layer getName] $x1 $y1 $x2 $y2]
        return
    }
    set count [expr {int(ceil(($width + $::strip_gap) / ($::strip_max + $::strip_gap)))}]
    # Special wires need an even size in one direction at least, so strips
    # are whole multiples of two grid steps, and the last one starts one step
    # later where its remainder is odd
    set step_grid [expr {2.0 * $::grid / $::dbu}]
    set strip [expr {floor(($width - ($count - 1) * $::strip_gap) / $count / $step_grid) * $step_grid}]
    set upright [expr {$y2 - $y1 >= $x2 - $x1}]
    set low [expr {$upright ? $x1 : $y1}]
    set high [expr {$upright ? $x2 : $y2}]
    for {set index 0} {$index < $count} {incr index} {
        set from [expr {$low + $index * ($strip + $::strip_gap)}]
        set to [expr {$index == $count - 1 ? $high : $from + $strip}]
        if {([dbu $to] - [dbu $from]) % (2 * $::grid) != 0} {
            set from [expr {$from + $::grid / double($::dbu)}]
        }
        if {$upright} {
            set box [list $from $y1 $to $y2]
        } else {
            set box [list $x1 $from $x2 $to]
        }
        lassign $box bx1 by1 bx2 by2
        odb::dbSBox_create $swire $layer [dbu $bx1] [dbu $by1] [dbu $bx2] [dbu $by2] STRIPE
        lappend ::wires [list $net [$layer getName] $bx1 $by1 $bx2 $by2]
    }
    incr ::split_shapes
}
set split_shapes 0

# A TopVia2 array over the overlap of a TopMetal1 and a TopMetal2 shape,
# built from the kit's via rule with its cut, space and enclosures
set via_rule [$tech findViaGenerateRule viagen67]
set via_cut  0.9
set via_step 1.96
set via_enclosure 0.55
array set via_cache {}

proc via_array {net x1 y1 x2 y2} {
    set columns [expr {int(floor(($x2 - $x1 - 2 * $::via_enclosure - $::via_cut) / $::via_step)) + 1}]
    set rows    [expr {int(floor(($y2 - $y1 - 2 * $::via_enclosure - $::via_cut) / $::via_step)) + 1}]
    if {$columns < 1 || $rows < 1} {
        return 0
    }
    set name topvia2_${columns}x${rows}
    if {![info exists ::via_cache($name)]} {
        set via [odb::dbVia_create $::block $name]
        $via setViaGenerateRule $::via_rule
        set params [odb::dbViaParams]
        $params setBottomLayer $::tm1
        $params setCutLayer [$::tech findLayer TopVia2]
        $params setTopLayer $::tm2
        $params setXCutSize [dbu $::via_cut]
        $params setYCutSize [dbu $::via_cut]
        $params setXCutSpacing [dbu [expr {$::via_step - $::via_cut}]]
        $params setYCutSpacing [dbu [expr {$::via_step - $::via_cut}]]
        $params setXBottomEnclosure [dbu 0.5]
        $params setYBottomEnclosure [dbu 0.5]
        $params setXTopEnclosure [dbu $::via_enclosure]
        $params setYTopEnclosure [dbu $::via_enclosure]
        $params setNumCutRows $rows
        $params setNumCutCols $columns
        $via setViaParams $params
        set ::via_cache($name) $via
    }
    set swire [lindex [[$::block findNet $net] getSWires] 0]
    set x [dbu [expr {($x1 + $x2) / 2}]]
    set y [dbu [expr {($y1 + $y2) / 2}]]
    odb::dbSBox_create $swire $::via_cache($name) $x $y STRIPE
    return [expr {$columns * $rows}]
}

proc tap {net x1 y1 x2 y2} {
    set net_object [$::block findNet $net]
    set bterm [$::block findBTerm $net]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net_object $net]
        $bterm setSigType [$net_object getSigType]
        $bterm setIoType INOUT
        $bterm setSpecial
    }
    set pin [odb::dbBPin_create $bterm]
    $pin setPlacementStatus FIRM
    odb::dbBox_create $pin $::tm2 [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]

    # A bar under the pin joins the strips of a split trunk or corridor
    set swire [lindex [$net_object getSWires] 0]
    odb::dbSBox_create $swire $::tm2 [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2] STRIPE
}

# ------------------------------------------------------------------------------
# Edge buses and the centre corridor on TopMetal1
# ------------------------------------------------------------------------------

# Along the north and south edges an always-on bus lies next to the die edge
# and a ground bus next to the slices, over the rows that the floorplan left
# free. Always-on corridors run up the west and east margins beside the
# slices, and the corridor of the centre channel joins both edge buses
# through the spine. The straps of the other net are cut back from each.
set tm1_shapes {}
set vss_from [expr {$west_outer - 4.0}]
set vss_to   [expr {$die_w - $vss_from}]
foreach {edge_y direction slice_edge} [list 0.0 1 $south_outer $die_h -1 $north_outer] {
    set aon_outer [expr {$edge_y + $direction * 0.5}]
    set aon_inner [expr {$aon_outer + $direction * $bus}]
    set vss_outer [expr {$slice_edge - $direction * $gap_tm1}]
    set vss_inner [expr {$vss_outer - $direction * $bus}]
    set aon_y [lsort -real [list $aon_outer $aon_inner]]
    set vss_y [lsort -real [list $vss_outer $vss_inner]]
    set bands($direction) [list $aon_inner $vss_inner]
    lappend tm1_shapes [list $power 0.5 {*}[lindex $aon_y 0] [expr {$die_w - 0.5}] [lindex $aon_y 1]]
    lappend tm1_shapes [list $ground $vss_from [lindex $vss_y 0] [expr {$channel_mid - 1.0}] [lindex $vss_y 1]]
    lappend tm1_shapes [list $ground [expr {$channel_east + $gap_tm1}] [lindex $vss_y 0] $vss_to [lindex $vss_y 1]]
}
# The corridor keeps clear of the short ground straps that the grid adds in
# the channel at the spine's edges, and of the slices
lappend tm1_shapes [list $power [expr {$channel_mid + 3.5}] 0.5 [expr {$channel_east - $gap_tm1}] [expr {$die_h - 0.5}]]
foreach x [list 1.0 [expr {$die_w - 1.0 - $corridor}]] {
    lappend tm1_shapes [list $power $x $south_outer [expr {$x + $corridor}] [expr {$spine_bottom - 4.0}]]
    lappend tm1_shapes [list $power $x [expr {$spine_top + 4.0}] [expr {$x + $corridor}] $north_outer]
}

# Cut the grid's straps of another net back from each new shape
set cut 0
foreach net_object [list [$block findNet $power] [$block findNet $ground]] {
    set net [$net_object getName]
    foreach swire [$net_object getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $tm1} {
                continue
            }
            set x1 [micron [$box xMin]]
            set y1 [micron [$box yMin]]
            set x2 [micron [$box xMax]]
            set y2 [micron [$box yMax]]
            set pieces [list [list $y1 $y2]]
            foreach shape $tm1_shapes {
                lassign $shape other sx1 sy1 sx2 sy2
                if {$other eq $net || $x2 <= $sx1 - $gap_tm1 || $x1 >= $sx2 + $gap_tm1} {
                    continue
                }
                set kept {}
                foreach piece $pieces {
                    lassign $piece py1 py2
                    if {$py2 <= $sy1 - $gap_tm1 || $py1 >= $sy2 + $gap_tm1} {
                        lappend kept $piece
                        continue
                    }
                    if {$x1 < $sx1 - $gap_tm1 || $x2 > $sx2 + $gap_tm1} {
                        error "strap of $net at $x1 crosses a shape of $other only in part"
                    }
                    if {$py1 < $sy1 - $gap_tm1} {
                        lappend kept [list $py1 [expr {$sy1 - $gap_tm1}]]
                    }
                    if {$py2 > $sy2 + $gap_tm1} {
                        lappend kept [list [expr {$sy2 + $gap_tm1}] $py2]
                    }
                }
                set pieces $kept
            }
            if {$pieces ne [list [list $y1 $y2]]} {
                incr cut
                puts "cut strap of $net at $x1 $y1 $x2 $y2"
                set type [$box getWireShapeType]
                odb::dbSBox_destroy $box
                foreach piece $pieces {
                    lassign $piece py1 py2
                    if {$py2 - $py1 > 2.0} {
                        odb::dbSBox_create $swire $tm1 [dbu $x1] [dbu $py1] [dbu $x2] [dbu $py2] $type
                    }
                }
            }
        }
    }
}
puts "straps cut back: $cut"

foreach shape $tm1_shapes {
    wire {*}[linsert $shape 1 $tm1]
}

# The grid's straps over the margin rows reach up or down to the bus of
# their net
set bridges 0
foreach net_object [list [$block findNet $power] [$block findNet $ground]] {
    set net [$net_object getName]
    set swire [lindex [$net_object getSWires] 0]
    foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $tm1} {
            continue
        }
        set x1 [micron [$box xMin]]
        set x2 [micron [$box xMax]]
        set y1 [micron [$box yMin]]
        set y2 [micron [$box yMax]]
        if {$x1 < $vss_from || $x2 > $vss_to || ($x2 > $channel_mid - 1.0 && $x1 < $channel_east + $gap_tm1)} {
            continue
        }
        foreach direction {1 -1} {
            lassign $bands($direction) aon_edge vss_edge
            set low  [expr {min($aon_edge, $vss_edge)}]
            set high [expr {max($aon_edge, $vss_edge)}]
            if {$y1 < $low || $y2 > $high} {
                continue
            }
            set target [expr {$net eq $power ? $aon_edge : $vss_edge}]
            if {$target > $y2} {
                odb::dbSBox_create $swire $tm1 [$box xMin] [$box yMax] [$box xMax] [dbu $target] STRIPE
            } else {
                odb::dbSBox_create $swire $tm1 [$box xMin] [dbu $target] [$box xMax] [$box yMin] STRIPE
            }
            incr bridges
        }
    }
}
puts "straps joined to the edge buses: $bridges"

# ------------------------------------------------------------------------------
# Slice combs on TopMetal2
# ------------------------------------------------------------------------------

# Every slice takes VDD_CAP from a trunk on its west side and VSS from a
# trunk on its east side. Fingers of the two nets alternate from the trunks
# across the slice and cross every TopMetal1 strap between the trunks. The
# trunks beside the centre channel widen into it, up to a slit at its middle.
set cap_trunks {}
set fingers 0
foreach slice $slices {
    set box [$slice getBBox]
    set x1 [micron [$box xMin]]
    set y1 [micron [$box yMin]]
    set x2 [micron [$box xMax]]
    set y2 [micron [$box yMax]]

    set cap_x1 [expr {$x1 < $channel_mid ? $x1 : $channel_mid + $gap_wide / 2}]
    set cap_x2 [expr {$x1 + $trunk}]
    set vss_x1 [expr {$x2 - $trunk}]
    set vss_x2 [expr {$x2 > $channel_mid ? $x2 : $channel_mid - $gap_wide / 2}]
    lappend cap_trunks [list $cap_x1 $cap_x2 [expr {$y1 > $spine_bottom}]]
    if {$y1 > $spine_bottom} {
        wire $ground $tm2 $vss_x1 [expr {$spine_top - $strap / 2}] $vss_x2 $die_h
    } else {
        wire $ground $tm2 $vss_x1 0.0 $vss_x2 [expr {$spine_bottom + $strap / 2}]
    }

    # Each finger crosses its own trunk, so that it joins the trunk's strips
    for {set y [expr {$y1 + 15.0}]} {$y + $pitch / 2 + $finger <= $y2 - 5.0} {set y [expr {$y + $pitch}]} {
        wire $slice_power $tm2 $cap_x1 $y [expr {$vss_x1 - $finger_gap}] [expr {$y + $finger}]
        set y_vss [expr {$y + $pitch / 2}]
        wire $ground $tm2 [expr {$cap_x2 + $finger_gap}] $y_vss $vss_x2 [expr {$y_vss + $finger}]
        incr fingers 2
    }
}
puts "comb fingers: $fingers"

# ------------------------------------------------------------------------------
# Margin corridors and spine straps on TopMetal2
# ------------------------------------------------------------------------------

# The always-on corridors of the west and east margins run from the north
# taps to the south taps, and always-on straps across the spine join them.
# Ground straps alternate with them; those at the spine's long edges take
# the ground trunks and let the VDD_CAP trunks through.
wire $power $tm2 1.0 0.0 [expr {1.0 + $corridor}] $die_h
wire $power $tm2 [expr {$die_w - 1.0 - $corridor}] 0.0 [expr {$die_w - 1.0}] $die_h

set spine_height [expr {$spine_top - $spine_bottom}]
set spine_step   [expr {($spine_height - $strap) / 4}]
set vss_west     [expr {1.0 + $corridor + $gap_wide}]
set vss_east     [expr {$die_w - $vss_west}]
for {set index 0} {$index <= 4} {incr index} {
    set y [expr {$spine_bottom + $index * $spine_step}]
    set from $vss_west
    if {$index == 0 || $index == 4} {
        foreach cap $cap_trunks {
            lassign $cap cap_x1 cap_x2 north
            if {$north == ($index == 4)} {
                if {$cap_x1 - $gap_wide > $from} {
                    wire $ground $tm2 $from $y [expr {$cap_x1 - $gap_wide}] [expr {$y + $strap}]
                }
                set from [expr {$cap_x2 + $gap_wide}]
            }
        }
    }
    wire $ground $tm2 $from $y $vss_east [expr {$y + $strap}]
    if {$index < 4} {
        set y [expr {$y + $spine_step / 2}]
        wire $power $tm2 1.0 $y [expr {$die_w - 1.0}] [expr {$y + $strap}]
    }
}

# The VDD_CAP trunks pass the edge straps into a narrow VDD_CAP strap on
# each side of the spine, and a TopMetal1 link between the grid's straps
# joins the two, so that the four combs form one net. The joins carry no
# supply current, since every comb has taps of its own.
set link 6.0
set cap_y(0) [expr {$spine_bottom + $strap + ($spine_step / 2 - $strap - $link) / 2}]
set cap_y(1) [expr {$spine_top - $strap - ($spine_step / 2 - $strap - $link) / 2 - $link}]
foreach north {0 1} {
    set x1 $die_w
    set x2 0.0
    foreach cap $cap_trunks {
        lassign $cap cap_x1 cap_x2 side
        if {$side == $north} {
            set x1 [expr {min($x1, $cap_x1)}]
            set x2 [expr {max($x2, $cap_x2)}]
            if {$north} {
                wire $slice_power $tm2 $cap_x1 $cap_y(1) $cap_x2 $die_h
            } else {
                wire $slice_power $tm2 $cap_x1 0.0 $cap_x2 [expr {$cap_y(0) + $link}]
            }
        }
    }
    wire $slice_power $tm2 $x1 $cap_y($north) $x2 [expr {$cap_y($north) + $link}]
}

# The link takes the first 10 um inside the west trunk that is clear of the
# grid's straps by 2 um
set spine_straps {}
foreach net_object [list [$block findNet $power] [$block findNet $ground]] {
    foreach swire [$net_object getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $tm1 && [micron [$box yMax]] > $spine_bottom && [micron [$box yMin]] < $spine_top} {
                lappend spine_straps [list [micron [$box xMin]] [micron [$box xMax]]]
            }
        }
    }
}
set link_x [expr {$west_outer + $gap_tm1}]
foreach strap [lsort -real -index 0 $spine_straps] {
    lassign $strap x1 x2
    if {$x1 - $gap_tm1 < $link_x + 10.0 && $x2 + $gap_tm1 > $link_x} {
        set link_x [expr {$x2 + $gap_tm1}]
    }
}
if {$link_x + 10.0 > $west_outer + $trunk} {
    error "no room for the VDD_CAP link inside the west trunk"
}
wire $slice_power $tm1 $link_x $cap_y(0) [expr {$link_x + 10.0}] [expr {$cap_y(1) + $link}]

# ------------------------------------------------------------------------------
# Vias between TopMetal1 and TopMetal2
# ------------------------------------------------------------------------------

# Every TopMetal2 wire above joins each TopMetal1 shape of its net that it
# crosses: the grid's straps, the edge buses and the slices' supply pins.
set lower {}
foreach net_object [list [$block findNet $power] [$block findNet $ground] [$block findNet $slice_power]] {
    foreach swire [$net_object getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $tm1} {
                lappend lower [list [$net_object getName] [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
            }
        }
    }
}
foreach slice $slices {
    set transform [$slice getTransform]
    foreach iterm [$slice getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach pin [[$iterm getMTerm] getMPins] {
            foreach box [$pin getGeometry] {
                if {[$box getTechLayer] ne $tm1 || [$box dy] < [dbu 10.0]} {
                    continue
                }
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rect
                lappend lower [list [$net getName] [micron [$rect xMin]] [micron [$rect yMin]] [micron [$rect xMax]] [micron [$rect yMax]]]
            }
        }
    }
}

# A strap of the grid can lie inside a wider TopMetal1 shape of its net, so
# the widest shapes take their vias first and an array is left out where it
# would overlap one already there.
set lower [lsort -real -decreasing -index 5 [lmap shape $lower {
    lassign $shape net x1 y1 x2 y2
    list $net $x1 $y1 $x2 $y2 [expr {($x2 - $x1) * ($y2 - $y1)}]
}]]

set bin 50.0
array set placed {}
proc overlaps_placed {x1 y1 x2 y2} {
    set margin [expr {$::via_step - $::via_cut + $::via_enclosure}]
    for {set bx [expr {int(floor(($x1 - $margin) / $::bin))}]} {$bx <= int(floor(($x2 + $margin) / $::bin))} {incr bx} {
        for {set by [expr {int(floor(($y1 - $margin) / $::bin))}]} {$by <= int(floor(($y2 + $margin) / $::bin))} {incr by} {
            if {![info exists ::placed($bx,$by)]} {
                continue
            }
            foreach box $::placed($bx,$by) {
                lassign $box px1 py1 px2 py2
                if {$x1 < $px2 + $margin && $px1 < $x2 + $margin && $y1 < $py2 + $margin && $py1 < $y2 + $margin} {
                    return 1
                }
            }
        }
    }
    return 0
}

set cuts 0
set via_count 0
foreach shape $lower {
    lassign $shape net lx1 ly1 lx2 ly2 area
    foreach upper $wires {
        lassign $upper other layer ux1 uy1 ux2 uy2
        if {$layer ne "TopMetal2" || $other ne $net} {
            continue
        }
        set x1 [expr {max($ux1, $lx1)}]
        set y1 [expr {max($uy1, $ly1)}]
        set x2 [expr {min($ux2, $lx2)}]
        set y2 [expr {min($uy2, $ly2)}]
        if {$x2 <= $x1 || $y2 <= $y1 || [overlaps_placed $x1 $y1 $x2 $y2]} {
            continue
        }
        set added [via_array $net $x1 $y1 $x2 $y2]
        if {$added > 0} {
            incr cuts $added
            incr via_count
            for {set bx [expr {int(floor($x1 / $bin))}]} {$bx <= int(floor($x2 / $bin))} {incr bx} {
                for {set by [expr {int(floor($y1 / $bin))}]} {$by <= int(floor($y2 / $bin))} {incr by} {
                    lappend placed($bx,$by) [list $x1 $y1 $x2 $y2]
                }
            }
        }
    }
}
puts "TopVia2 arrays: $via_count with $cuts cuts"
puts "shapes drawn as strips: $split_shapes"

# ------------------------------------------------------------------------------
# Supply taps
# ------------------------------------------------------------------------------

# Taps are TopMetal2 pins at the north and south die edges: VDD_AON at the
# ends of the margin corridors, VDD_CAP and VSS on the trunks, two on each
# trunk that widens into the centre channel.
set tap_depth 10.0
foreach {y1 y2} [list 0.0 $tap_depth [expr {$die_h - $tap_depth}] $die_h] {
    tap $power 1.0 $y1 [expr {1.0 + $corridor}] $y2
    tap $power [expr {$die_w - 1.0 - $corridor}] $y1 [expr {$die_w - 1.0}] $y2
    foreach slice $slices {
        set box [$slice getBBox]
        set x1 [micron [$box xMin]]
        set x2 [micron [$box xMax]]
        if {[micron [$box yMin]] > $spine_bottom != ($y1 > 0.0)} {
            continue
        }
        tap $slice_power $x1 $y1 [expr {$x1 + $trunk}] $y2
        tap $ground [expr {$x2 - $trunk}] $y1 $x2 $y2
        if {$x1 > $channel_mid} {
            tap $slice_power [expr {$channel_mid + $gap_wide / 2}] $y1 $x1 $y2
        } else {
            tap $ground $x2 $y1 [expr {$channel_mid - $gap_wide / 2}] $y2
        }
    }
}
foreach net [list $power $slice_power $ground] {
    puts "taps of $net: [llength [[$block findBTerm $net] getBPins]]"
}

# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

foreach net [list $power $slice_power $ground] {
    check_power_grid -net $net
}
