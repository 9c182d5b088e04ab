# ==============================================================================
# floorplan.tcl: slice array, spine, SRAMs and ports of the top
# ==============================================================================

set site_width 0.48
set row_height 3.78
set db         [ord::get_db]
set dbu        [[ord::get_db_block] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The die is two slices wide plus the centre channel and the margins, and
# two slices high plus the spine. The margins in y are whole rows.
set slice_master [$db findMaster $::env(SLICE)]
set slice_width  [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

set margin_x     $::env(MARGIN)
set margin_y     [expr {floor($::env(MARGIN) / $row_height) * $row_height}]
set channel      $::env(CHANNEL)
set spine_height [expr {$::env(SPINE_ROWS) * $row_height}]
set die_width    [expr {2 * $slice_width + $channel + 2 * $margin_x}]
set die_height   [expr {2 * $slice_height + $spine_height + 2 * $margin_y}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $::env(FLOW_COMMON)/tracks.tcl

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------

# Every keep-out faces the centre of the array and every probe edge its die
# edge: the north-east copy is mirrored in x, the south-west one in y.
set west_x  $margin_x
set east_x  [expr {$margin_x + $slice_width + $channel}]
set south_y $margin_y
set north_y [expr {$margin_y + $slice_height + $spine_height}]
set spine_y [expr {$margin_y + $slice_height}]

foreach {name x y orient} [list \
        u_slice0 $west_x $north_y R0 \
        u_slice1 $east_x $north_y MY \
        u_slice2 $west_x $south_y MX \
        u_slice3 $east_x $south_y R180] {
    if {[llength [get_cells $name]] != 1} {
        error "slice instance $name not found"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# ------------------------------------------------------------------------------
# Spine SRAMs
# ------------------------------------------------------------------------------

# The two output FIFO SRAMs stand one above the other at the east end of the
# spine, flush with its long edges, with their pin edges facing each other
# across the rows between them. Standing end to end they reached under the
# pins of the east slices and cut every Metal2 to Metal4 route from those
# pins across the spine.
set srams [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == $::env(SRAM)"] {get_full_name $cell}]]
if {[llength $srams] != 2} {
    error "expected 2 SRAMs of $::env(SRAM), found [llength $srams]"
}
set sram_master [$db findMaster $::env(SRAM)]
set sram_width  [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set sram_x      [expr {$die_width - $margin_x - $sram_width}]
place_macro -macro_name [lindex $srams 0] -location [list $sram_x $spine_y] -orientation MX -exact
place_macro -macro_name [lindex $srams 1] -location [list $sram_x [expr {$spine_y + $spine_height - $sram_height}]] \
    -orientation R0 -exact

# A rail on the SRAM edge would overlap its Metal1 obstruction, so one row
# above and below each SRAM stays free. The SRAM's n-well reaches its east
# edge and a cell's n-well reaches 0.24 um past its outline, so the rows stop
# 8 sites short of each side: with 4 the p-well between them was 1.68 um,
# under the 1.8 um of rule NW.b1.
cut_rows -halo_width_x [expr {8 * $site_width}] -halo_width_y $row_height

# ------------------------------------------------------------------------------
# Rows outside the spine
# ------------------------------------------------------------------------------

# The west and east margins and the centre channel beside the slices carry
# the supply corridors and keep no rows. The north and south margins keep
# their four middle rows for the probe input buffers; the rows next to the
# die edge and next to the slices lie under the supply edge buses.
set block [ord::get_db_block]
set margin_rows [expr {round($margin_y / $row_height)}]
set kept_first  [expr {($margin_rows - $::env(EDGE_ROWS)) / 2}]
set kept_last   [expr {$kept_first + $::env(EDGE_ROWS) - 1}]
set top_margin  [expr {$north_y + $slice_height}]
foreach row [$block getRows] {
    set y [expr {double([[$row getBBox] yMin]) / $dbu}]
    if {$y < $margin_y} {
        set index [expr {round($y / $row_height)}]
    } elseif {$y >= $top_margin - 0.001} {
        set index [expr {round(($y - $top_margin) / $row_height)}]
    } elseif {$y < $spine_y - 0.001 || $y >= $spine_y + $spine_height - 0.001} {
        odb::dbRow_destroy $row
        continue
    } else {
        continue
    }
    if {$index < $kept_first || $index > $kept_last} {
        odb::dbRow_destroy $row
    }
}

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Each probe port stands on its die edge straight above or below the slice
# pin that it feeds, found through the slice's placed pin.
set block [ord::get_db_block]
foreach {index edge} {0 north 1 north 2 south 3 south} {
    set slice [$block findInst u_slice$index]
    set y [expr {$edge eq "north" ? $die_height : 0.0}]
    foreach port [get_ports prb${index}_*] {
        set name [get_name $port]
        set slice_pin [$slice findITerm [string map [list prb${index}_ prb_] $name]]
        set box [$slice_pin getBBox]
        set x [expr {round(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $site_width) * $site_width}]
        place_pin -pin_name $name -layer $::env(IO_PLACER_V) -location [list $x $y] -force_to_die_boundary
    }
}
place_pin -pin_name clk_core -layer $::env(IO_PLACER_V) \
    -location [list [expr {round($die_width / 2 / $site_width) * $site_width}] $die_height] -force_to_die_boundary

# The ring, reset and test ports are spread over the spine's height on the
# west edge, and the link and upload ports over the rows between the SRAMs on
# the east edge.
proc place_side_pins {patterns edge from to} {
    set ports {}
    foreach pattern $patterns {
        lappend ports {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
    }
    set step [expr {($to - $from) / [llength $ports]}]
    set x    [expr {$edge eq "east" ? $::die_width : 0.0}]
    set index 0
    foreach port $ports {
        set y [expr {round(($from + ($index + 0.5) * $step) / 0.42) * 0.42}]
        place_pin -pin_name $port -layer $::env(IO_PLACER_H) -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

set spine_top [expr {$spine_y + $spine_height}]
place_side_pins {lrx_* ltx_* clk_lnk up_*} east [expr {$spine_y + $sram_height}] [expr {$spine_top - $sram_height}]
place_side_pins {ring_* clk_ring rst_* pwr_* scan_en test_mode scan_in* scan_out*} west $spine_y $spine_top

set unplaced {}
foreach bterm [$block getBTerms] {
    set pins [$bterm getBPins]
    if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "ports without an edge: $unplaced"
}
