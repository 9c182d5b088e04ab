# ==============================================================================
# ir_sources.tcl: slice supply feed points from the top's comb
# ==============================================================================

# The top feeds each slice from a TopMetal2 comb: a trunk of each net along
# one side of the slice, as placed, and fingers that cross the slice's
# TopMetal1 straps and join those of their own net. The feed points of the
# placement that leaves the load farthest from them are written into the
# sign-off configuration as the slice's power sources.
source $::env(FLOW_COMMON)/load.tcl
read_db $::env(STAGE_INPUT)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set width  [expr {[[$block getDieArea] xMax] / double($dbu)}]
set height [expr {[[$block getDieArea] yMax] / double($dbu)}]

set pitch  $::env(COMB_PITCH)
set finger $::env(COMB_FINGER)
set start  $::env(COMB_START)
set trunk  $::env(COMB_TRUNK)
set gap    $::env(COMB_GAP)

# Points along a strap under its own trunk, which joins it over its length
set trunk_step 20.0

# ------------------------------------------------------------------------------
# Straps and loads
# ------------------------------------------------------------------------------

proc straps {net_name} {
    set straps {}
    foreach swire [[$::block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" || [$box dy] < [$box dx]} {
                continue
            }
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                [expr {[$box yMin] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
        }
    }
    return $straps
}

# Cell and macro area stands for current
set loads {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]
}

# ------------------------------------------------------------------------------
# Comb in the slice's own frame
# ------------------------------------------------------------------------------

# In the placed frame the power trunk is on the west side and the ground
# trunk on the east side, and the power fingers start at the south edge. A
# mirror in x or y moves them in the slice's own frame.
proc comb {net flip_x flip_y} {
    if {$net eq $::env(POWER_NET)} {
        set trunk_x [list 0.0 $::trunk]
        set span    [list $::trunk [expr {$::width - $::trunk - $::gap}]]
        set shift   [expr {$::finger / 2.0}]
    } else {
        set trunk_x [list [expr {$::width - $::trunk}] $::width]
        set span    [list [expr {$::trunk + $::gap}] [expr {$::width - $::trunk}]]
        set shift   [expr {$::pitch / 2.0 + $::finger / 2.0}]
    }
    set lines {}
    for {set y $::start} {$y + $::pitch / 2.0 + $::finger <= $::height - 5.0} {set y [expr {$y + $::pitch}]} {
        set centre [expr {$y + $shift}]
        lappend lines [expr {$flip_y ? $::height - $centre : $centre}]
    }
    if {$flip_x} {
        set trunk_x [lmap x [lreverse $trunk_x] {expr {$::width - $x}}]
        set span    [lmap x [lreverse $span] {expr {$::width - $x}}]
    }
    list $trunk_x $span $lines
}

proc feed_points {net straps flip_x flip_y} {
    lassign [comb $net $flip_x $flip_y] trunk_x span lines
    set points {}
    foreach strap $straps {
        lassign $strap x y1 y2
        if {$x >= [lindex $trunk_x 0] && $x <= [lindex $trunk_x 1]} {
            for {set y $y1} {$y <= $y2} {set y [expr {$y + $::trunk_step}]} {
                lappend points [list $x $y]
            }
        } elseif {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
            foreach y $lines {
                if {$y >= $y1 && $y <= $y2} {
                    lappend points [list $x $y]
                }
            }
        }
    }
    return $points
}

# Each load weighs the square of its distance to the nearest feed point,
# found on a grid of 20 um cells
proc spread {points} {
    set cell 20.0
    foreach point $points {
        lassign $point x y
        set key "[expr {int($x / $cell)}] [expr {int($y / $cell)}]"
        dict lappend grid $key $point
    }
    set total 0.0
    foreach load $::loads {
        lassign $load x y area
        set column [expr {int($x / $cell)}]
        set row    [expr {int($y / $cell)}]
        set best   {}
        for {set reach 1} {$best eq {} || $reach < 4} {incr reach} {
            for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
                for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
                    if {![dict exists $grid "$i $j"]} {
                        continue
                    }
                    foreach point [dict get $grid "$i $j"] {
                        set distance [expr {($x - [lindex $point 0]) ** 2 + ($y - [lindex $point 1]) ** 2}]
                        if {$best eq {} || $distance < $best} {
                            set best $distance
                        }
                    }
                }
            }
            if {$reach > 60} {
                break
            }
        }
        set total [expr {$total + $area * $best}]
    }
    return $total
}

# ------------------------------------------------------------------------------
# Worst placement of each net
# ------------------------------------------------------------------------------

set text "# Feed points, written by flow/tru_slice/ir_sources.tcl\n"
foreach net [list $::env(POWER_NET) $::env(GROUND_NET)] {
    set straps [straps $net]
    set worst {}
    foreach {name flip_x flip_y} {R0 0 0 MY 1 0 MX 0 1 R180 1 1} {
        set points [feed_points $net $straps $flip_x $flip_y]
        set figure [spread $points]
        puts [format "%s as %s: %d points, spread %.4g" $net $name [llength $points] $figure]
        if {$worst eq {} || $figure > [lindex $worst 1]} {
            set worst [list $name $figure $points]
        }
    }
    lassign $worst name figure points
    append text "# $net as placed in $name, [llength $points] points\n"
    set entries [lmap point $points {format {["TopMetal1", %.2f, %.2f]} {*}$point}]
    append text "sources.$net = \[\n    [join $entries ",\n    "],\n\]\n"
}
append text "# End of feed points\n"

# ------------------------------------------------------------------------------
# Sign-off configuration
# ------------------------------------------------------------------------------

set file [open $::env(SIGNOFF_CONFIG)]
set config [read $file]
close $file
set first [string first "# Feed points, written by" $config]
set last  [string first "# End of feed points\n" $config]
if {$first < 0 || $last < 0} {
    error "no feed point block in $::env(SIGNOFF_CONFIG)"
}
set config [string replace $config $first [expr {$last + [string length "# End of feed points\n"] - 1}] $text]
set file [open $::env(SIGNOFF_CONFIG) w]
puts -nonewline $file $config
close $file
puts "stage ir_sources written"
