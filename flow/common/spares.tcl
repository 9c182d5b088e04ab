# ==============================================================================
# spares.tcl: spare cell groups for metal-only ECOs
# ==============================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)

lassign $::env(TIELO_CELL_AND_PORT) tie_name tie_port
set tie_master [$db findMaster $tie_name]
set tie_fanout $::env(TIE_FANOUT)

# ------------------------------------------------------------------------------
# Group layout
# ------------------------------------------------------------------------------

# The group is laid in two abutting rows. Cells fill the lower row in the
# order of SPARE_GROUP until it holds half the width, and each row gets the
# ties for its own pins, so that no tie net leaves its row.
set cells {}
set width 0
foreach entry $::env(SPARE_GROUP) {
    lassign [split $entry =] name count
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spare master $name not found"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend cells $master
        incr width [$master getWidth]
    }
}

proc input_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

set rows {{} {}}
set filled 0
foreach master $cells {
    set row [expr {$filled * 2 < $width ? 0 : 1}]
    lset rows $row [concat [lindex $rows $row] [list $master]]
    if {$row == 0} {
        incr filled [$master getWidth]
    }
}

# Each row in placement order: a tie, then the cells whose pins it holds.
# A cell never takes pins of two ties.
set layout {}
set group_width 0
foreach row $rows {
    set order {}
    set free 0
    foreach master $row {
        set pins [llength [input_pins $master]]
        if {$pins > $free} {
            lappend order $tie_master
            set free $tie_fanout
        }
        lappend order $master
        incr free -$pins
    }
    lappend layout $order
    set row_width [tcl::mathop::+ {*}[lmap master $order {$master getWidth}]]
    set group_width [expr {max($group_width, $row_width)}]
}

set ties [llength [lsearch -all [concat {*}$layout] $tie_master]]
if {$ties != $::env(SPARE_TIES)} {
    error "spares: the group needs $ties ties, SPARE_TIES is $::env(SPARE_TIES)"
}

# ------------------------------------------------------------------------------
# Sites
# ------------------------------------------------------------------------------

# Cells already held in place (lane registers, scan port buffers) and the
# groups placed so far are obstacles; detailed placement moves the rest.
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc free_span {x0 y0 x1 y1} {
    foreach box $::obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 0
        }
    }
    return 1
}

# Two stacked rows that both cover the span
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_boxes [lsort -integer -index 1 $row_boxes]

proc row_above {lower x0 x1} {
    lassign $lower lx0 ly0 lx1 ly1
    foreach upper $::row_boxes {
        lassign $upper ux0 uy0 ux1 uy1
        if {$uy0 == $ly1 && $ux0 <= $x0 && $ux1 >= $x1} {
            return $upper
        }
    }
    return {}
}

# The site nearest a planned centre on which the whole group fits, trying
# shifts along the row in whole sites up to 150 um either way
proc group_site {x y} {
    set best {}
    set half [expr {$::group_width / 2}]
    foreach lower $::row_boxes {
        lassign $lower rx0 ry0 rx1 ry1 orient site
        set dy [expr {abs(($ry1) - $y)}]
        if {$best ne "" && $dy >= [lindex $best 0]} {
            continue
        }
        set base [expr {$rx0 + round(double($x - $half - $rx0) / $site) * $site}]
        for {set step 0} {$step <= 150 * $::dbu / $site} {incr step} {
            set found 0
            foreach sign {1 -1} {
                set x0 [expr {$base + $sign * $step * $site}]
                set x1 [expr {$x0 + $::group_width}]
                if {$x0 < $rx0 || $x1 > $rx1} {
                    continue
                }
                set upper [row_above $lower $x0 $x1]
                if {$upper eq "" || ![free_span $x0 $ry0 $x1 [lindex $upper 3]]} {
                    continue
                }
                set distance [expr {hypot($x0 + $half - $x, $ry1 - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $x0 $lower $upper]
                }
                set found 1
            }
            if {$found} {
                break
            }
        }
    }
    if {$best eq ""} {
        error "spares: no site for a group near ([expr {$x / double($::dbu)}], [expr {$y / double($::dbu)}])"
    }
    lrange $best 1 end
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# The level script sets spare_points, the planned group centres in microns
source $::env(SPARE_TCL)
if {[llength $spare_points] != $::env(SPARE_GROUPS)} {
    error "spares: [llength $spare_points] planned groups, SPARE_GROUPS is $::env(SPARE_GROUPS)"
}

# Every input is tied low, so the flop is held in reset with its clock
# stopped. Gates and ties are dont_touch. The flop is left without it so that
# the clock tree stage runs; its clock pin is on a tie net, off every tree.
set group 0
set created 0
set held {}
foreach point $spare_points {
    lassign $point x y
    lassign [group_site [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]] x0 lower upper
    set tag [format "%s%02d" $prefix $group]
    set counts {}
    foreach order $layout box [list $lower $upper] {
        set row_y  [lindex $box 1]
        set orient [lindex $box 4]
        set cursor $x0
        set tie_net NULL
        set free 0
        foreach master $order {
            set type [string map {sg13g2_ {}} [$master getName]]
            set index [expr {[dict exists $counts $type] ? [dict get $counts $type] : 0}]
            dict set counts $type [expr {$index + 1}]
            set inst [odb::dbInst_create $block $master ${tag}_${type}_$index]
            $inst setOrient $orient
            $inst setLocation $cursor $row_y
            $inst setPlacementStatus FIRM
            incr cursor [$master getWidth]
            incr created

            if {$master eq $tie_master} {
                set tie_net [odb::dbNet_create $block ${tag}_tie_$index]
                [$inst findITerm $tie_port] connect $tie_net
                lappend held $tie_net $inst
                set free $tie_fanout
                continue
            }
            foreach pin [input_pins $master] {
                if {$free == 0} {
                    error "spares: $tag has more pins than its ties hold"
                }
                [$inst findITerm $pin] connect $tie_net
                incr free -1
            }
            if {[$inst findITerm SCD] eq "NULL"} {
                lappend held $inst
            }
        }
        lappend obstacles [list $x0 $row_y [expr {$x0 + $group_width}] [lindex $box 3]]
    }
    incr group
}

# A net or cell under dont_touch takes no new connection, so the flags come
# after the supplies are joined
global_connect
foreach object $held {
    $object setDoNotTouch 1
}
puts "spares: $group groups, $created cells, group [expr {$group_width / double($dbu)}] um wide"

# ------------------------------------------------------------------------------
# Worst distance at insertion
# ------------------------------------------------------------------------------

# The floorplan check measures the placed layout; this is the first look
set centres {}
for {set index 0} {$index < $group} {incr index} {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[string match [format "%s%02d_*" $prefix $index] [$inst getName]]} {
            set box [$inst getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
    }
    lappend centres [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}
set worst 0.0
set worst_name ""
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [string match ${prefix}* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set rx [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set ry [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest {}
    foreach centre $centres {
        set distance [expr {hypot([lindex $centre 0] - $rx, [lindex $centre 1] - $ry) / $dbu}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_name [$inst getName]
    }
}
puts [format "spares: worst register distance %.1f um (%s), rule %s um" $worst $worst_name $::env(SPARE_DISTANCE)]
