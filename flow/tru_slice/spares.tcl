# ==============================================================================
# spares.tcl: slice spare group centres
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    expr {$value / double($::dbu)}
}

# ------------------------------------------------------------------------------
# SRAM column and channels
# ------------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM)} {
        lappend srams [list $inst [[$inst getBBox] yMin]]
    }
}
set srams [lmap entry [lsort -integer -index 1 $srams] {lindex $entry 0}]
set column_east 0
set column_top  0
foreach sram $srams {
    set column_east [expr {max($column_east, [[$sram getBBox] xMax])}]
    set column_top  [expr {max($column_top, [[$sram getBBox] yMax])}]
}
set channels {}
foreach {lower upper} $srams {
    lappend channels [list [[$lower getBBox] yMax] [[$upper getBBox] yMin]]
}

# ------------------------------------------------------------------------------
# Registers by region
# ------------------------------------------------------------------------------

# Field: the logic east of the column (input stage, compaction, rotate,
# record, configuration and the SRAM strip control). Channels: the lane
# registers between each SRAM pair. Above: the input stage over the column.
set field {}
set lanes {}
set above {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [string match $::env(SPARE_PREFIX)* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > $column_east} {
        lappend field [list $x $y]
    } elseif {$y > $column_top} {
        lappend above [list $x $y]
    } else {
        lappend lanes [list $x $y]
    }
}

proc extent {points index} {
    set values [lmap point $points {lindex $point $index}]
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# ------------------------------------------------------------------------------
# Group centres
# ------------------------------------------------------------------------------

# Field: a lattice over the registers' extent. The point that falls in the
# keep-out moves to the nearest free site beside it.
set spare_points {}
lassign [extent $field 0] x0 x1
lassign [extent $field 1] y0 y1
set columns $::env(SPARE_FIELD_COLUMNS)
set lines   $::env(SPARE_FIELD_LINES)
for {set column 0} {$column < $columns} {incr column} {
    for {set line 0} {$line < $lines} {incr line} {
        lappend spare_points [list [um [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]] \
            [um [expr {$y0 + ($line + 0.5) * ($y1 - $y0) / $lines}]]]
    }
}

# Channels: on the middle rows between the lane registers, over the lane
# registers up to the column's east edge. Those at the mouth lie within
# the field's first column.
lassign [extent $lanes 0] lane_west lane_east
set count $::env(SPARE_CHANNEL_GROUPS)
foreach channel $channels {
    lassign $channel bottom top
    for {set index 0} {$index < $count} {incr index} {
        lappend spare_points [list [um [expr {$lane_west + ($index + 0.5) * ($column_east - $lane_west) / $count}]] \
            [um [expr {($bottom + $top) / 2}]]]
    }
}

# Above the column: one line over the registers there
lassign [extent $above 0] x0 x1
set count $::env(SPARE_ABOVE_GROUPS)
set core_top [[$block getCoreArea] yMax]
for {set index 0} {$index < $count} {incr index} {
    lappend spare_points [list [um [expr {$x0 + ($index + 0.5) * ($x1 - $x0) / $count}]] \
        [um [expr {($column_top + $core_top) / 2}]]]
}
puts "spares: field [llength $field], channel [llength $lanes] and above-column [llength $above] registers"
