# ==============================================================================
# eco1_picture.tcl: final layout with the ECO's cells marked
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set cells [open $::env(ECO1_CELLS)]
set added {}
while {[gets $cells line] >= 0} {
    lassign $line change name
    if {$change in {added repair}} {
        if {[$block findInst $name] eq "NULL"} {
            error "added cell $name is not in $::env(PICTURE_DEF)"
        }
        dict set added $name 1
    }
}
close $cells
if {[dict size $added] == 0} {
    error "no added cell in $::env(ECO1_CELLS)"
}

# The offscreen picture draws no highlight, so the session keeps only the
# added cells and the macros; nothing is written back
foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]] && ![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}
set marked [dict size $added]

# The view is the spine around the added cells, so that they stand out
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {[dict exists $added [$inst getName]]} {
        lappend xs [[$inst getBBox] xMin]
        lappend ys [[$inst getBBox] yMin]
    }
}
set dbu [$block getDbUnitsPerMicron]
set margin [expr {100 * $dbu}]
set x0 [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}]
set y0 [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}]
set x1 [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}]
set y1 [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]

# Wires hide the cells, so only the placement is drawn
set options {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend options -display_option [list Layers/[$layer getName] false]
    }
}
save_image -width 1000 -area [list $x0 $y0 $x1 $y1] {*}$options $::env(PICTURE)
puts "picture of $marked added cells in $::env(PICTURE)"
