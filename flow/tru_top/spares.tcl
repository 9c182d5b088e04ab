# ==============================================================================
# spares.tcl: top spare group centres along the spine
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Spine
# ------------------------------------------------------------------------------

# Between the south and the north slice rows
set spine_bottom 0
set spine_top    [[$block getDieArea] yMax]
set centre_y     [expr {$spine_top / 2}]
set slices 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SLICE)} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] > $centre_y} {
        set spine_top [expr {min($spine_top, [$box yMin])}]
    } else {
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    }
    incr slices
}
if {$slices != 4} {
    error "spares: expected 4 slices, found $slices"
}

# Register file, ring node, link, sequencer, merger and clamps all lie in
# the spine, so the groups follow the registers' extent along it
set xs {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![string match $::env(SPARE_PREFIX)* [$inst getName]]} {
        lappend xs [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
}
set west [tcl::mathfunc::min {*}$xs]
set east [tcl::mathfunc::max {*}$xs]

# ------------------------------------------------------------------------------
# Clock tap columns
# ------------------------------------------------------------------------------

# The tree stage puts a clock tap and its delay buffers at the centre of each
# trunk column and holds them there. Over the SRAMs the taps and the groups
# both move to the rows between them, where the row offset below no longer
# parts them, so no group is placed within SPARE_TAP_MARGIN of a column
# centre.
set core   [$block getCoreArea]
set step   [expr {double([$core dx]) / $::env(TRUNK_COLUMNS)}]
set margin [expr {round($::env(SPARE_TAP_MARGIN) * $dbu)}]
for {set column 0} {$column < $::env(TRUNK_COLUMNS)} {incr column} {
    set centre [expr {round([$core xMin] + ($column + 0.5) * $step)}]
    lappend obstacles [list [expr {$centre - $margin}] $spine_bottom [expr {$centre + $margin}] $spine_top]
}

# ------------------------------------------------------------------------------
# Group centres
# ------------------------------------------------------------------------------

# Two lines at 1/4 and 3/4 of the spine height, moved towards the long edges
# by a few rows: the clock taps are put at exactly 1/4 and 3/4 later and are
# held there, so a group on their rows would block them. Points on the SRAMs
# move to the rows between them.
set height [expr {$spine_top - $spine_bottom}]
set offset [expr {$::env(SPARE_LINE_OFFSET_ROWS) * 3.78 * $dbu}]
set count  $::env(SPARE_LINE_GROUPS)
set spare_points {}
foreach y [list [expr {$spine_bottom + $height / 4 - $offset}] [expr {$spine_top - $height / 4 + $offset}]] {
    for {set index 0} {$index < $count} {incr index} {
        lappend spare_points [list [expr {($west + ($index + 0.5) * ($east - $west) / $count) / double($dbu)}] \
            [expr {$y / double($dbu)}]]
    }
}
