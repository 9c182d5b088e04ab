# ==============================================================================
# picture.tcl: layout picture from a placed DEF
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------

# The offscreen picture draws no highlight, and a group is a few pixels
# wide, so each group gets a square at its centre, 1/40 of the die wide, or
# 1/160 in the spine view. The squares live in this session only; nothing is
# written back.
set block [ord::get_db_block]
set groups {}
if {[info exists ::env(SPARE_PREFIX)] && $::env(SPARE_PREFIX) ne ""} {
    foreach inst [$block getInsts] {
        if {![regexp "^$::env(SPARE_PREFIX)(\\d+)_" [$inst getName] -> group]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend groups $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
# Groups that an ECO took spares from, by its allocation, are marked on
# TopMetal1 in place of TopMetal2, so that used and unused groups show apart
set used {}
if {[info exists ::env(PICTURE_USED)] && $::env(PICTURE_USED) ne ""} {
    set stream [open $::env(PICTURE_USED)]
    while {[gets $stream line] >= 0} {
        lassign $line kind first second
        if {$kind in {cell flop} && [regexp "^$::env(SPARE_PREFIX)(\\d+)_" $second -> group]} {
            dict incr used $group
        }
    }
    close $stream
    if {[dict size $used] == 0} {
        error "picture: $::env(PICTURE_USED) names no spare in use"
    }
}
set half  [expr {[[$block getDieArea] dx] / ([info exists ::env(PICTURE_SPINE)] ? 320 : 80)}]
dict for {group corners} $groups {
    set xs [lmap {x0 y0 x1 y1} $corners {list $x0 $x1}]
    set ys [lmap {x0 y0 x1 y1} $corners {list $y0 $y1}]
    set x [expr {([tcl::mathfunc::min {*}[concat {*}$xs]] + [tcl::mathfunc::max {*}[concat {*}$xs]]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}[concat {*}$ys]] + [tcl::mathfunc::max {*}[concat {*}$ys]]) / 2}]
    set layer [[ord::get_db_tech] findLayer [expr {[dict exists $used $group] ? "TopMetal1" : "TopMetal2"}]]
    odb::dbObstruction_create $block $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}
if {[dict size $groups] > 0} {
    puts "spare groups marked: [dict size $groups], [dict size $used] of them with spares in use"
}

# Supply wiring hides the cells, so it is left out of the picture
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1000}]
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]

# Spine view: the rows between the slices, without signal wiring, so that
# the cells and the group marks show
if {[info exists ::env(PICTURE_SPINE)] && $::env(PICTURE_SPINE)} {
    set die [$block getDieArea]
    set south 0
    set north [$die yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(SLICE)} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMin] > [$die yMax] / 2} {
            set north [expr {min($north, [$box yMin])}]
        } else {
            set south [expr {max($south, [$box yMax])}]
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    lappend options -area [list [expr {[$die xMin] / double($dbu)}] [expr {$south / double($dbu)}] \
        [expr {[$die xMax] / double($dbu)}] [expr {$north / double($dbu)}]] \
        -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
save_image -width $width {*}$options $::env(PICTURE)
