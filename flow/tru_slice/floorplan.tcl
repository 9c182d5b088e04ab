# ==============================================================================
# floorplan.tcl: slice outline, SRAM column, keep-out and pins
# ==============================================================================

set site_width 0.48
set row_height 3.78

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set margin_x    $::env(CORE_MARGIN_X)
set margin_y    $::env(CORE_MARGIN_Y)
set core_width  [expr {$::env(CORE_SITES) * $site_width}]
set core_height [expr {$::env(CORE_ROWS) * $row_height}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(FLOW_COMMON)/tracks.tcl

# ------------------------------------------------------------------------------
# SRAM column
# ------------------------------------------------------------------------------

# Two pairs from the south-west corner up. In each pair the lower SRAM is
# mirrored so that both pin edges face the channel between them, and the
# channel spans whole rows. The pairs stand back to back.
set srams [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == $::env(SRAM)"] {get_full_name $cell}]]
if {[llength $srams] != 4} {
    error "expected 4 SRAMs of $::env(SRAM), found [llength $srams]"
}
set sram_master  [[ord::get_db] findMaster $::env(SRAM)]
set dbu          [[ord::get_db_block] getDbUnitsPerMicron]
set sram_height  [expr {double([$sram_master getHeight]) / $dbu}]
set sram_width   [expr {double([$sram_master getWidth]) / $dbu}]
set channel_rows [expr {int(ceil($::env(SRAM_CHANNEL) / $row_height))}]

set y $margin_y
foreach {lower upper} $srams {
    place_macro -macro_name $lower -location [list $margin_x $y] -orientation MX -exact
    set y [expr {$margin_y + (ceil(($y + $sram_height - $margin_y) / $row_height) + $channel_rows) * $row_height}]
    place_macro -macro_name $upper -location [list $margin_x $y] -orientation R0 -exact
    set y [expr {$y + $sram_height}]
}
set sram_east [expr {$margin_x + $sram_width}]
set sram_top  $y

# Every route between the SRAM pins and the logic leaves a channel by its
# east mouth. A soft blockage over each whole channel and the first stretch
# east of it keeps logic out, so that nothing but the lane registers, their
# buffers and the tie cells of the SRAMs is placed between the SRAMs. The read
# multiplexer, placed there, drew the other channel's read data round the
# west end of the column.
set block [ord::get_db_block]
foreach {lower upper} $srams {
    set bottom [[[$block findInst $lower] getBBox] yMax]
    set top    [[[$block findInst $upper] getBBox] yMin]
    set mouth  [odb::dbBlockage_create $block \
        [expr {round($margin_x * $dbu)}] $bottom \
        [expr {round(($sram_east + $::env(CHANNEL_MOUTH)) * $dbu)}] $top]
    $mouth setSoft
}

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------

# The south-east corner is left to the chip's monitor of VDD_CAP: no cell
# and no wire of the slice on any of its layers.
set block   [ord::get_db_block]
set keepout $::env(KEEPOUT_SIZE)
set x1 [expr {round(($die_width - $keepout) * $dbu)}]
set y1 0
set x2 [expr {round($die_width * $dbu)}]
set y2 [expr {round($keepout * $dbu)}]
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
}

# Rows closer than 1.8 um to an SRAM go too. The Metal1 rail on the row
# under an upper SRAM would overlap the SRAM's own Metal1, and a row 1.44 um
# above a lower SRAM left less than the kit's 1.8 um of p-well between its
# n-well and the SRAM's (rule NW.b1).
cut_rows -halo_width_x [expr {4 * $site_width}] -halo_width_y 1.8

# cut_rows sees only macros, so the rows under the keep-out are shortened here
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y2 || [$box xMax] <= $x1} {
        continue
    }
    set site   [$row getSite]
    set name   [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites  [expr {($x1 - [lindex $origin 0]) / [$site getWidth]}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
    }
}

# ------------------------------------------------------------------------------
# Lane registers
# ------------------------------------------------------------------------------

# The registers on each SRAM's data pins (write data out of them, read data
# into them) fill the rows along its pin edge, each as near its pin as the
# row allows, and are fixed there.
proc lane_registers {sram} {
    set registers {}
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match {A_D*} [[$iterm getMTerm] getName]]} {
            continue
        }
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst ne $sram && [$inst findITerm SCD] ne "NULL" &&
                ([$other isOutputSignal] || [[$other getMTerm] getName] eq "D")} {
                set box [$iterm getBBox]
                lappend registers [list $inst [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
        }
    }
    lsort -integer -index 1 $registers
}

# Rows of the channel, bottom first, as the cuts left them
proc channel_rows {lower upper} {
    set bottom [[$lower getBBox] yMax]
    set top    [[$upper getBBox] yMin]
    set rows {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $bottom && [$box yMax] <= $top && [$box xMin] < [[$lower getBBox] xMax]} {
            dict set rows [$box yMin] [$row getOrient]
        }
    }
    set sorted {}
    foreach y [lsort -integer [dict keys $rows]] {
        lappend sorted [list $y [dict get $rows $y]]
    }
    return $sorted
}

set lane_rows 4
set site  [expr {round($site_width * $dbu)}]
set left  [expr {round($margin_x * $dbu)}]
set right [expr {round(($sram_east + $::env(CHANNEL_MOUTH)) * $dbu)}]
foreach {lower upper} $srams {
    set rows [channel_rows [$block findInst $lower] [$block findInst $upper]]
    if {[llength $rows] < 2 * $lane_rows} {
        error "channel above $lower has [llength $rows] rows"
    }
    foreach sram [list $lower $upper] lines [list [lrange $rows 0 $lane_rows-1] [lreverse [lrange $rows end-[expr {$lane_rows - 1}] end]]] {
        set free [lrepeat $lane_rows $left]
        set index 0
        foreach entry [lane_registers [$block findInst $sram]] {
            lassign $entry inst pin_x
            set line  [expr {$index % $lane_rows}]
            lassign [lindex $lines $line] y orient
            set width [[$inst getMaster] getWidth]
            set x     [expr {$left + int(ceil(double($pin_x - $width / 2 - $left) / $site)) * $site}]
            set x     [expr {max($x, [lindex $free $line])}]
            if {$x + $width > $right} {
                error "lane registers of $sram overrun the channel"
            }
            lset free $line [expr {$x + $width}]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr index
        }
        puts "lane registers of $sram: $index"
    }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Pins are spread evenly in a fixed order, so that the top can line up its
# probe ports and spine registers with them. Probes enter on the north edge
# over the input stage. All that runs to and from the spine leaves on the
# south edge between the SRAM column and the keep-out, read data nearest the
# SRAM channels.
proc place_edge_pins {ports edge from to} {
    set step [expr {($to - $from) / [llength $ports]}]
    set y    [expr {$edge eq "north" ? $::die_height : 0.0}]
    set index 0
    foreach port $ports {
        set x [expr {round(($from + ($index + 0.5) * $step) / 0.48) * 0.48}]
        place_pin -pin_name $port -layer $::env(IO_PLACER_V) -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

proc ports_by_prefix {prefixes} {
    set ports {}
    foreach prefix $prefixes {
        set names [lmap port [get_ports $prefix] {get_name $port}]
        lappend ports {*}[lsort -dictionary $names]
    }
    return $ports
}

set north [ports_by_prefix {prb_data* prb_valid}]
set north [linsert $north 64 [lindex $north end]]
set north [lrange $north 0 end-1]
set south [ports_by_prefix {rd_* bist_* st_* clk_core rst_n trg_* ts_* ctl_* cfg_* scan_* test_mode}]

set all_ports [lmap port [get_ports *] {get_name $port}]
set missing {}
foreach port $all_ports {
    if {$port ni $north && $port ni $south} {
        lappend missing $port
    }
}
if {[llength $missing] > 0} {
    error "ports without an edge: $missing"
}

set corner 20.0
place_edge_pins $north north $corner [expr {$die_width - $corner}]
place_edge_pins $south south [expr {$sram_east + 10.0}] [expr {$die_width - $keepout - 10.0}]
