# ==============================================================================
# scan_stitch.tcl: scan chains stitched by location
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set port_base [expr {[info exists ::env(SCAN_PORT_BASE)] ? $::env(SCAN_PORT_BASE) : 0}]
set band      [expr {[info exists ::env(SCAN_BAND)] ? $::env(SCAN_BAND) : 20.0}]
set buffer_cell sg13g2_buf_2
set gate_cell   sg13g2_and2_1

# In functional mode the scan outputs are held low by test_mode, as the RTL
# ties them: the last flop of a chain may have no reset, and its state would
# otherwise reach the port unknown after reset.
set test_mode_net [[$block findBTerm test_mode] getNet]
if {$test_mode_net eq "NULL"} {
    set test_mode_net [odb::dbNet_create $block test_mode]
    [$block findBTerm test_mode] connect $test_mode_net
}

# A chain that ends on a synchroniser's first stage would let the scan output
# carry a metastable value, so that flop never comes last.
set no_last [expr {[info exists ::env(SCAN_NOT_LAST)] ? $::env(SCAN_NOT_LAST) : {*meta_q*}}]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan port $name not found"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# ------------------------------------------------------------------------------
# Flops of each clock
# ------------------------------------------------------------------------------

set taken {}
set chains {}
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry =] clock count
    set flops {}
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [$inst findITerm SCD] eq "NULL" || [dict exists $taken $inst]} {
            continue
        }
        dict set taken $inst 1
        lappend flops [list $inst {*}[centre $inst]]
    }
    set size [expr {int(ceil(double([llength $flops]) / $count))}]
    if {$size > $::env(SCAN_CHAIN_MAX)} {
        error "clock $clock: [llength $flops] flops in $count chains exceed $::env(SCAN_CHAIN_MAX) a chain"
    }

    # Strips of equal count from west to east, one chain each
    set flops [lsort -integer -index 1 $flops]
    for {set strip 0} {$strip < $count} {incr strip} {
        lappend chains $clock [lrange $flops [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
    }
}

# ------------------------------------------------------------------------------
# Order inside a strip
# ------------------------------------------------------------------------------

# Up the west half and down the east half in bands, each band swept in turn
# from either end, so that a chain starts and ends on the edge of its ports.
proc sweep {flops upward} {
    set step [expr {round($::band * $::dbu)}]
    set bands {}
    foreach flop $flops {
        dict lappend bands [expr {[lindex $flop 2] / $step}] $flop
    }
    set keys [lsort -integer [dict keys $bands]]
    if {!$upward} {
        set keys [lreverse $keys]
    }
    set order {}
    set east 0
    foreach key $keys {
        set row [lsort -integer -index 1 [dict get $bands $key]]
        if {$east} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set east [expr {!$east}]
    }
    return $order
}

set die_box  [$block getDieArea]
set die_half [expr {([$die_box yMin] + [$die_box yMax]) / 2}]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set report [open $::env(REPORT_DIR)/scan_chains.rpt w]
puts $report "# chain position flop (scan_in first, scan_out last)"

set index 0
foreach {clock flops} $chains {
    set port [expr {$port_base + $index}]
    set in_name  "scan_in\[$port\]"
    set out_name "scan_out\[$port\]"
    set in_net   [port_net $in_name]
    set in_pin   [[$block findBTerm $in_name] getBBox]

    # Start at the end of the strip nearer the ports
    set split  [lindex [lsort -integer -index 1 $flops] [expr {[llength $flops] / 2}] 1]
    set west   [lmap flop $flops {expr {[lindex $flop 1] < $split ? $flop : [continue]}}]
    set east   [lmap flop $flops {expr {[lindex $flop 1] >= $split ? $flop : [continue]}}]
    set upward [expr {[$in_pin yMin] < $die_half}]
    set order  [concat [sweep $west $upward] [sweep $east [expr {!$upward}]]]
    set order  [lmap flop $order {lindex $flop 0}]

    set last [llength $order]
    while {$last > 0 && [string match $no_last [[lindex $order $last-1] getName]]} {
        incr last -1
    }
    if {$last == 0} {
        error "chain $port has no flop that may end it"
    }
    if {$last != [llength $order]} {
        set tail  [lindex $order $last-1]
        set order [concat [lreplace $order $last-1 $last-1] [list $tail]]
    }

    # The port's buffer is put in here, because the port buffering of the
    # layout skips inputs held by case analysis
    set in_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] "scan_in_buffer_$port"]
    set in_start  [odb::dbNet_create $block "scan_in_buffered_$port"]
    [$in_buffer findITerm A] connect $in_net
    [$in_buffer findITerm X] connect $in_start
    $in_buffer setLocation [$in_pin xMin] [expr {max([$in_pin yMin], [[$block getCoreArea] yMin])}]
    $in_buffer setPlacementStatus PLACED
    $in_buffer setDoNotTouch 1

    # scan_in, then each flop's Q into the next flop's SCD; this also drops
    # the self-loop that the swap left on every SCD
    set previous $in_start
    set position 0
    foreach inst $order {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [[$inst findITerm Q] getNet]
        puts $report "$port $position [string map {\\ {}} [$inst getName]]"
        incr position
    }

    # The last Q reaches the scan output through an AND with test_mode
    set gate     [odb::dbInst_create $block [[ord::get_db] findMaster $gate_cell] "scan_out_gate_$port"]
    set gated    [odb::dbNet_create $block "scan_out_gated_$port"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode_net
    [$gate findITerm X] connect $gated
    lassign [centre [lindex $order end]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    $gate setDoNotTouch 1
    set previous $gated

    # The scan output's driver is turned from its tied input to the gate
    set out_net [port_net $out_name]
    set driver  NULL
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "NULL" && [llength [lsearch -all -inline [lmap term [[$driver getInst] getITerms] {$term isInputSignal}] 1]] == 1} {
        foreach term [[$driver getInst] getITerms] {
            if {[$term isInputSignal]} {
                set tied [$term getNet]
                if {$tied ne "NULL"} {
                    $tied setDoNotTouch 0
                }
                $term disconnect
                $term connect $previous
            }
        }
        [$driver getInst] setDoNotTouch 1
        if {$tied ne "NULL" && [llength [lsearch -all -inline [lmap term [$tied getITerms] {$term isInputSignal}] 1]] == 0} {
            foreach term [$tied getITerms] {
                odb::dbInst_destroy [$term getInst]
            }
            odb::dbNet_destroy $tied
        }
    } else {
        if {$driver ne "NULL"} {
            $driver disconnect
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] "scan_out_buffer_$port"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $out_net
        lassign [centre [lindex $order end]] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
    }
    puts "scan chain $port: $clock, [llength $order] flops"
    incr index
}
close $report

# The new buffers join the supply nets
global_connect
